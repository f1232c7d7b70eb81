// Ibisbill-ACT reference model, bit-exact with the specification's numerics
package act_model_pkg;

  // Register reset values
  localparam int LAMBDA_RESET = 64;

  function automatic int qpoff_reset(input bit ycgco, input int component);
    if (!ycgco)
      return 0;
    case (component)
      0: return -5;
      1: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int rate_entry_reset(input int entry);
    return 2 + 6 * entry;
  endfunction

  // Clips and wraps
  function automatic int clip(input longint value, input int low, input int high);
    if (value < longint'(low))
      return low;
    if (value > longint'(high))
      return high;
    return int'(value);
  endfunction

  function automatic int clip11(input int value);
    return clip(longint'(value), -1024, 1023);
  endfunction

  function automatic int clip12(input int value);
    return clip(longint'(value), -2048, 2047);
  endfunction

  function automatic int clip16(input longint value);
    return clip(value, -32768, 32767);
  endfunction

  function automatic int wrap16(input int value);
    return ((value + 32768) & 65535) - 32768;
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int qp_clamp(input int qp, input int offset);
    return clip(longint'(qp) + longint'(offset), 0, 63);
  endfunction

  // Lifting
  function automatic void lift_forward(input int g, input int b, input int r,
                                       output int y, output int cg, output int co);
    int t;
    co = r - b;
    t = b + (co >>> 1);
    cg = g - t;
    y = t + (cg >>> 1);
  endfunction

  // Y, Cg and Co are clipped to 12 bits first, as the standard's decoder does.
  function automatic void lift_inverse(input int y, input int cg, input int co,
                                       output int g, output int b, output int r);
    int y12;
    int cg12;
    int co12;
    int t;
    int g15;
    int b15;
    int r15;
    y12 = clip12(y);
    cg12 = clip12(cg);
    co12 = clip12(co);
    t = y12 - (cg12 >>> 1);
    g15 = cg12 + t;
    b15 = t - (co12 >>> 1);
    r15 = co12 + b15;
    g = clip11(g15);
    b = clip11(b15);
    r = clip11(r15);
  endfunction

  // Transform matrices
  function automatic int dct_base(input int j);
    case (j)
      0: return 64;
      1: return 90;
      2: return 90;
      3: return 90;
      4: return 89;
      5: return 88;
      6: return 87;
      7: return 85;
      8: return 83;
      9: return 82;
      10: return 80;
      11: return 78;
      12: return 75;
      13: return 73;
      14: return 70;
      15: return 67;
      16: return 64;
      17: return 61;
      18: return 57;
      19: return 54;
      20: return 50;
      21: return 46;
      22: return 43;
      23: return 38;
      24: return 36;
      25: return 31;
      26: return 25;
      27: return 22;
      28: return 18;
      29: return 13;
      30: return 9;
      31: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int dct32_entry(input int k, input int n);
    int m;
    m = ((2 * n + 1) * k) % 128;
    if (m > 64)
      m = 128 - m;
    if (m > 32)
      return -dct_base(64 - m);
    return dct_base(m);
  endfunction

  function automatic int dst4_entry(input int k, input int n);
    case (k * 4 + n)
      0: return 29;
      1: return 55;
      2: return 74;
      3: return 84;
      4: return 74;
      5: return 74;
      6: return 0;
      7: return -74;
      8: return 84;
      9: return -29;
      10: return -74;
      11: return 55;
      12: return 55;
      13: return -84;
      14: return 74;
      default: return -29;
    endcase
  endfunction

  // Entry M[k][n] of the N-point matrix, N = 4 << size_log; DST-VII only at N = 4.
  function automatic int transform_entry(input int size_log, input bit dst, input int k, input int n);
    if (dst && size_log == 0)
      return dst4_entry(k, n);
    return dct32_entry(k << (3 - size_log), n);
  endfunction

  function automatic void fill_matrix(input int size_log, input bit dst, ref int matrix[32][32]);
    for (int k = 0; k < (4 << size_log); k++)
      for (int n = 0; n < (4 << size_log); n++)
        matrix[k][n] = transform_entry(size_log, dst, k, n);
  endfunction

  // Sizes are wlog and hlog (or size_log), log2(size) - 2 as in the unit header. Blocks
  // are [32][32] arrays of which only the unit's own corner is used.
  //
  // Block functions pass arrays by ref and stay out of line (no_inline_task), because
  // a build in Verilator otherwise copies array arguments element by element at every
  // call. A function that takes a block by ref writes only the unit's corner of it,
  // while code_unit and code_color_space return 0 outside it.

  // One-dimensional transforms, rounded and shifted
  function automatic void forward_1d(input int size_log, input int shift, const ref int matrix[32][32],
                                     const ref int x[32], ref int y[32]);
    /*verilator no_inline_task*/
    longint acc;
    for (int k = 0; k < (4 << size_log); k++) begin
      acc = longint'(1) << (shift - 1);
      for (int n = 0; n < (4 << size_log); n++)
        acc += longint'(matrix[k][n]) * longint'(x[n]);
      y[k] = int'(acc >>> shift);
    end
  endfunction

  function automatic void inverse_1d(input int size_log, input int shift, const ref int matrix[32][32],
                                     const ref int y[32], ref int x[32]);
    /*verilator no_inline_task*/
    longint acc;
    for (int n = 0; n < (4 << size_log); n++) begin
      acc = longint'(1) << (shift - 1);
      for (int k = 0; k < (4 << size_log); k++)
        acc += longint'(matrix[k][n]) * longint'(y[k]);
      x[n] = int'(acc >>> shift);
    end
  endfunction

  // Forward 2-D, block[y][x] to coef[u][v], returning the largest magnitude in either
  // pass. Both passes are stored in 16-bit words, so each pass asserts that its results
  // fit. The YCgCo-R engine shifts its first pass one bit more (extra_shift) because a
  // row of Cg or Co at 2047 would not fit.
  function automatic int forward_2d(input int wlog, input int hlog, input bit dst_horizontal,
                                    input bit dst_vertical, input bit extra_shift,
                                    const ref int block[32][32], ref int coef[32][32]);
    /*verilator no_inline_task*/
    int width;
    int height;
    int horizontal[32][32];
    int vertical[32][32];
    int vector_in[32];
    int vector_out[32];
    int first[32][32];
    int low;
    int high;
    int peak;

    width = 4 << wlog;
    height = 4 << hlog;
    fill_matrix(wlog, dst_horizontal, horizontal);
    fill_matrix(hlog, dst_vertical, vertical);

    // Row pass
    low = 0;
    high = 0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++)
        vector_in[x] = block[y][x];
      forward_1d(wlog, wlog + 3 + (extra_shift ? 1 : 0), horizontal, vector_in, vector_out);
      for (int u = 0; u < width; u++) begin
        first[y][u] = vector_out[u];
        low = vector_out[u] < low ? vector_out[u] : low;
        high = vector_out[u] > high ? vector_out[u] : high;
      end
    end
    assert (low >= -32768 && high <= 32767)
      else $error("act_model: forward row pass leaves 16 bits at %0dx%0d (min %0d, max %0d, extra shift %0d)",
                  width, height, low, high, extra_shift);
    peak = -low > high ? -low : high;

    // Column pass
    low = 0;
    high = 0;
    for (int u = 0; u < width; u++) begin
      for (int y = 0; y < height; y++)
        vector_in[y] = first[y][u];
      forward_1d(hlog, hlog + 8, vertical, vector_in, vector_out);
      for (int v = 0; v < height; v++) begin
        coef[u][v] = vector_out[v];
        low = vector_out[v] < low ? vector_out[v] : low;
        high = vector_out[v] > high ? vector_out[v] : high;
      end
    end
    assert (low >= -32768 && high <= 32767)
      else $error("act_model: forward column pass leaves 16 bits at %0dx%0d (min %0d, max %0d, extra shift %0d)",
                  width, height, low, high, extra_shift);
    peak = -low > peak ? -low : peak;
    peak = high > peak ? high : peak;
    return peak;
  endfunction

  // Inverse 2-D, coef[u][v] to block[y][x], before the residual clip. The column pass
  // is clipped to 16 bits, the row pass is not.
  function automatic void inverse_2d(input int wlog, input int hlog, input bit dst_horizontal,
                                     input bit dst_vertical, const ref int coef[32][32],
                                     ref int block[32][32]);
    /*verilator no_inline_task*/
    int width;
    int height;
    int horizontal[32][32];
    int vertical[32][32];
    int vector_in[32];
    int vector_out[32];
    int first[32][32];

    width = 4 << wlog;
    height = 4 << hlog;
    fill_matrix(wlog, dst_horizontal, horizontal);
    fill_matrix(hlog, dst_vertical, vertical);

    // Column pass
    for (int u = 0; u < width; u++) begin
      for (int v = 0; v < height; v++)
        vector_in[v] = coef[u][v];
      inverse_1d(hlog, 7, vertical, vector_in, vector_out);
      for (int y = 0; y < height; y++)
        first[u][y] = clip16(longint'(vector_out[y]));
    end

    // Row pass
    for (int y = 0; y < height; y++) begin
      for (int u = 0; u < width; u++)
        vector_in[u] = first[u][y];
      inverse_1d(wlog, 10, horizontal, vector_in, vector_out);
      for (int x = 0; x < width; x++)
        block[y][x] = vector_out[x];
    end
  endfunction

  // Quantizer and dequantizer
  function automatic int quant_scale(input int rect, input int rem);
    case (rect * 6 + rem)
      0: return 26214;
      1: return 23302;
      2: return 20560;
      3: return 18396;
      4: return 16384;
      5: return 14564;
      6: return 36792;
      7: return 32768;
      8: return 29127;
      9: return 26214;
      10: return 23302;
      default: return 20560;
    endcase
  endfunction

  function automatic int level_scale(input int rect, input int rem);
    case (rect * 6 + rem)
      0: return 40;
      1: return 45;
      2: return 51;
      3: return 57;
      4: return 64;
      5: return 72;
      6: return 57;
      7: return 64;
      8: return 72;
      9: return 80;
      10: return 90;
      default: return 102;
    endcase
  endfunction

  function automatic int quant_bits(input int qp_c, input int wlog, input int hlog, input bit ycgco);
    return 14 + qp_c / 6 + 5 - ((wlog + hlog + 4) >> 1) - (ycgco ? 1 : 0);
  endfunction

  // Full-width level, up to 19 bits with its sign; the link carries wrap16 of it.
  function automatic int quantize(input int coef, input int qp_c, input int wlog, input int hlog,
                                  input bit ycgco);
    int rect;
    int qbits;
    longint offset;
    int scaled;
    rect = (wlog + hlog) & 1;
    qbits = quant_bits(qp_c, wlog, hlog, ycgco);
    offset = longint'(171) << (qbits - 9);
    scaled = int'((longint'(magnitude(coef)) * longint'(quant_scale(rect, qp_c % 6)) + offset) >>> qbits);
    return coef < 0 ? -scaled : scaled;
  endfunction

  function automatic int dequantize(input int level, input int qp_c, input int wlog, input int hlog);
    int rect;
    int bd_shift;
    longint scaled;
    rect = (wlog + hlog) & 1;
    bd_shift = 5 + rect + ((wlog + hlog + 4) >> 1);
    scaled = (longint'(level) * 16 * longint'(level_scale(rect, qp_c % 6))) <<< (qp_c / 6);
    return clip16((scaled + (longint'(1) << (bd_shift - 1))) >>> bd_shift);
  endfunction

  // Code the three components of one color space, components[c][y][x] in (G, B, R) or
  // (Y, Cg, Co). Gives the wrapped levels[c][u][v], the largest |level_full| and the
  // reconstructed components after their 11-bit (RGB) or 12-bit (YCgCo-R) clip.
  function automatic void code_components(input int wlog, input int hlog, input bit dst,
                                          input bit ycgco, const ref int qp_c[3],
                                          const ref int components[3][32][32],
                                          ref int levels[3][32][32],
                                          output int level_full_max,
                                          ref int recon_components[3][32][32]);
    /*verilator no_inline_task*/
    int coef[32][32];
    int dequantized[32][32];
    int inverse[32][32];
    int level_full;
    bit dst_horizontal;
    bit dst_vertical;

    level_full_max = 0;
    for (int c = 0; c < 3; c++) begin
      dst_horizontal = dst && c == 0 && wlog == 0;
      dst_vertical = dst && c == 0 && hlog == 0;
      void'(forward_2d(wlog, hlog, dst_horizontal, dst_vertical, ycgco, components[c], coef));

      // Quantize and dequantize
      for (int u = 0; u < (4 << wlog); u++)
        for (int v = 0; v < (4 << hlog); v++) begin
          level_full = quantize(coef[u][v], qp_c[c], wlog, hlog, ycgco);
          level_full_max = magnitude(level_full) > level_full_max ? magnitude(level_full) : level_full_max;
          levels[c][u][v] = wrap16(level_full);
          dequantized[u][v] = dequantize(levels[c][u][v], qp_c[c], wlog, hlog);
        end

      inverse_2d(wlog, hlog, dst_horizontal, dst_vertical, dequantized, inverse);
      for (int y = 0; y < (4 << hlog); y++)
        for (int x = 0; x < (4 << wlog); x++)
          recon_components[c][y][x] = ycgco ? clip12(inverse[y][x]) : clip11(inverse[y][x]);
    end
  endfunction

  // Distortion and rate
  function automatic longint sse(input int wlog, input int hlog, const ref int res[3][32][32],
                                 const ref int recon[3][32][32]);
    /*verilator no_inline_task*/
    longint total;
    longint difference;
    total = 0;
    for (int c = 0; c < 3; c++)
      for (int y = 0; y < (4 << hlog); y++)
        for (int x = 0; x < (4 << wlog); x++) begin
          difference = longint'(res[c][y][x]) - longint'(recon[c][y][x]);
          total += difference * difference;
        end
    return total;
  endfunction

  function automatic int rate_entry(input int level, const ref int entries[16]);
    return entries[magnitude(level) > 15 ? 15 : magnitude(level)];
  endfunction

  function automatic int rate_sum(input int wlog, input int hlog, const ref int levels[3][32][32],
                                  const ref int table0[16], const ref int table1[16]);
    /*verilator no_inline_task*/
    int total;
    total = 0;
    for (int c = 0; c < 3; c++)
      for (int u = 0; u < (4 << wlog); u++)
        for (int v = 0; v < (4 << hlog); v++)
          total += c == 0 ? rate_entry(levels[c][u][v], table0) : rate_entry(levels[c][u][v], table1);
    return total;
  endfunction

  function automatic longint cost(input longint distortion, input int rate, input int lambda);
    return distortion + longint'(lambda) * longint'(rate);
  endfunction

  // Ties go to RGB.
  function automatic bit select_ycgco(input longint cost_rgb, input longint cost_ycgco);
    return cost_ycgco < cost_rgb;
  endfunction

  // One color space of a unit, from the residual res[G,B,R][y][x].
  function automatic void run_color_space(input int wlog, input int hlog, input bit dst,
                                          input bit ycgco, input int qp, const ref int qpoff[3],
                                          const ref int table0[16], const ref int table1[16],
                                          const ref int res[3][32][32],
                                          ref int levels[3][32][32], ref int recon[3][32][32],
                                          output longint distortion, output int rate,
                                          output int level_full_max);
    /*verilator no_inline_task*/
    int qp_c[3];
    int components[3][32][32];
    int recon_components[3][32][32];

    for (int c = 0; c < 3; c++)
      qp_c[c] = qp_clamp(qp, qpoff[c]);

    // Forward lifting
    for (int y = 0; y < (4 << hlog); y++)
      for (int x = 0; x < (4 << wlog); x++)
        if (ycgco)
          lift_forward(res[0][y][x], res[1][y][x], res[2][y][x],
                       components[0][y][x], components[1][y][x], components[2][y][x]);
        else begin
          components[0][y][x] = res[0][y][x];
          components[1][y][x] = res[1][y][x];
          components[2][y][x] = res[2][y][x];
        end

    code_components(wlog, hlog, dst, ycgco, qp_c, components, levels, level_full_max,
                    recon_components);

    // Inverse lifting
    for (int y = 0; y < (4 << hlog); y++)
      for (int x = 0; x < (4 << wlog); x++)
        if (ycgco)
          lift_inverse(recon_components[0][y][x], recon_components[1][y][x],
                       recon_components[2][y][x], recon[0][y][x], recon[1][y][x], recon[2][y][x]);
        else begin
          recon[0][y][x] = recon_components[0][y][x];
          recon[1][y][x] = recon_components[1][y][x];
          recon[2][y][x] = recon_components[2][y][x];
        end

    distortion = sse(wlog, hlog, res, recon);
    rate = rate_sum(wlog, hlog, levels, table0, table1);
  endfunction

  function automatic void code_color_space(input int wlog, input int hlog, input bit dst,
                                           input bit ycgco, input int qp, input int qpoff[3],
                                           input int table0[16], input int table1[16],
                                           input int res[3][32][32],
                                           output int levels[3][32][32],
                                           output int recon[3][32][32],
                                           output longint distortion, output int rate,
                                           output int level_full_max);
    /*verilator no_inline_task*/
    run_color_space(wlog, hlog, dst, ycgco, qp, qpoff, table0, table1, res, levels, recon,
                    distortion, rate, level_full_max);
  endfunction

  // Settings and samples outside their fields are errors of the caller.
  function automatic void check_unit_inputs(input int wlog, input int hlog, input int qp,
                                            input int lambda, const ref int qpoff_rgb[3],
                                            const ref int qpoff_ycgco[3], const ref int table0[16],
                                            const ref int table1[16], const ref int res[3][32][32]);
    /*verilator no_inline_task*/
    bit settings_ok;
    bit samples_ok;
    settings_ok = wlog >= 0 && wlog <= 3 && hlog >= 0 && hlog <= 3 && qp >= 0 && qp <= 63
                  && lambda >= 0 && lambda <= 65535;
    for (int c = 0; c < 3; c++)
      if (qpoff_rgb[c] < -32 || qpoff_rgb[c] > 31 || qpoff_ycgco[c] < -32 || qpoff_ycgco[c] > 31)
        settings_ok = 0;
    for (int e = 0; e < 16; e++)
      if (table0[e] < 0 || table0[e] > 255 || table1[e] < 0 || table1[e] > 255)
        settings_ok = 0;
    assert (settings_ok)
      else $error("act_model: unit settings out of range (wlog %0d, hlog %0d, qp %0d, lambda %0d)",
                  wlog, hlog, qp, lambda);

    samples_ok = settings_ok;
    for (int c = 0; c < 3 && settings_ok; c++)
      for (int y = 0; y < (4 << hlog); y++)
        for (int x = 0; x < (4 << wlog); x++)
          if (res[c][y][x] < -1024 || res[c][y][x] > 1023)
            samples_ok = 0;
    assert (samples_ok || !settings_ok)
      else $error("act_model: residual sample outside 11 bits");
  endfunction

  // The whole unit: both color spaces, their costs and the chosen outputs.
  function automatic void code_unit(
    input  int     wlog, hlog,
    input  bit     dst,
    input  int     qp,
    input  int     lambda,
    input  int     qpoff_rgb[3], qpoff_ycgco[3],
    input  int     table0[16], table1[16],
    input  int     res[3][32][32],
    output bit     ycgco,
    output int     levels[3][32][32],
    output int     recon[3][32][32],
    output longint dist_rgb, dist_ycgco,
    output int     rate_rgb, rate_ycgco,
    output longint cost_rgb, cost_ycgco,
    output int     level_full_max
  );
    /*verilator no_inline_task*/
    int levels_rgb[3][32][32];
    int levels_ycgco[3][32][32];
    int recon_rgb[3][32][32];
    int recon_ycgco[3][32][32];
    int full_rgb;
    int full_ycgco;

    check_unit_inputs(wlog, hlog, qp, lambda, qpoff_rgb, qpoff_ycgco, table0, table1, res);

    run_color_space(wlog, hlog, dst, 1'b0, qp, qpoff_rgb, table0, table1, res,
                    levels_rgb, recon_rgb, dist_rgb, rate_rgb, full_rgb);
    run_color_space(wlog, hlog, dst, 1'b1, qp, qpoff_ycgco, table0, table1, res,
                    levels_ycgco, recon_ycgco, dist_ycgco, rate_ycgco, full_ycgco);

    cost_rgb = cost(dist_rgb, rate_rgb, lambda);
    cost_ycgco = cost(dist_ycgco, rate_ycgco, lambda);
    ycgco = select_ycgco(cost_rgb, cost_ycgco);
    level_full_max = full_rgb > full_ycgco ? full_rgb : full_ycgco;

    // Chosen outputs
    for (int c = 0; c < 3; c++) begin
      for (int u = 0; u < (4 << wlog); u++)
        for (int v = 0; v < (4 << hlog); v++)
          levels[c][u][v] = ycgco ? levels_ycgco[c][u][v] : levels_rgb[c][u][v];
      for (int y = 0; y < (4 << hlog); y++)
        for (int x = 0; x < (4 << wlog); x++)
          recon[c][y][x] = ycgco ? recon_ycgco[c][y][x] : recon_rgb[c][y][x];
    end
  endfunction

endpackage
