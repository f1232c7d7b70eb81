// Self-test of the Ibisbill-ACT reference model
module act_model_tb;
  import act_model_pkg::*;
  import act_model_cases_pkg::*;

  // Each check returns 1 when it fails.
  function automatic int check_long(input string what, input longint got, input longint expected);
    /*verilator no_inline_task*/
    if (got == expected)
      return 0;
    $display("FAIL %s: got %0d, expected %0d", what, got, expected);
    return 1;
  endfunction

  function automatic int check(input string what, input int got, input int expected);
    return check_long(what, longint'(got), longint'(expected));
  endfunction

  function automatic int check_true(input string what, input bit condition);
    return check(what, int'(condition), 1);
  endfunction

  // Settings
  function automatic void default_settings(ref int table0[16], ref int table1[16],
                                           ref int qpoff_rgb[3], ref int qpoff_ycgco[3]);
    /*verilator no_inline_task*/
    for (int e = 0; e < 16; e++) begin
      table0[e] = rate_entry_reset(e);
      table1[e] = rate_entry_reset(e);
    end
    for (int c = 0; c < 3; c++) begin
      qpoff_rgb[c] = qpoff_reset(1'b0, c);
      qpoff_ycgco[c] = qpoff_reset(1'b1, c);
    end
  endfunction

  // Model calls
  //
  // A Verilator build unrolls loops of constant length and copies array outputs
  // element by element at every call site. To keep it small, the work of each size or
  // case sits in its own function (no_inline_task) with the sizes as arguments, and
  // code_unit and code_color_space are each called from one place, below.
  function automatic void run_unit(input int wlog, input int hlog, input bit dst, input int qp,
                                   input int lambda, const ref int qpoff_rgb[3],
                                   const ref int qpoff_ycgco[3], const ref int table0[16],
                                   const ref int table1[16], const ref int res[3][32][32],
                                   output bit ycgco, ref int levels[3][32][32],
                                   ref int recon[3][32][32], output longint dist_rgb,
                                   output longint dist_ycgco, output int rate_rgb,
                                   output int rate_ycgco, output longint cost_rgb,
                                   output longint cost_ycgco, output int level_full_max);
    /*verilator no_inline_task*/
    code_unit(wlog, hlog, dst, qp, lambda, qpoff_rgb, qpoff_ycgco, table0, table1, res, ycgco,
              levels, recon, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb, cost_ycgco,
              level_full_max);
  endfunction

  function automatic void run_space(input int wlog, input int hlog, input bit dst, input bit ycgco,
                                    input int qp, const ref int qpoff[3], const ref int table0[16],
                                    const ref int table1[16], const ref int res[3][32][32],
                                    ref int levels[3][32][32], ref int recon[3][32][32],
                                    output longint distortion, output int rate,
                                    output int level_full_max);
    /*verilator no_inline_task*/
    code_color_space(wlog, hlog, dst, ycgco, qp, qpoff, table0, table1, res, levels, recon,
                     distortion, rate, level_full_max);
  endfunction

  // Case generator, the same sequence as reference_cases.py
  function automatic int draw(ref int unsigned state, input int low, input int high);
    state = state * 32'd1103515245 + 32'd12345;
    return low + int'((state >> 8) % (high - low + 1));
  endfunction

  function automatic void make_case(input int index, output int wlog, output int hlog,
                                    output bit dst, output int qp, output int lambda,
                                    ref int qpoff_rgb[3], ref int qpoff_ycgco[3],
                                    ref int table0[16], ref int table1[16],
                                    ref int res[3][32][32]);
    /*verilator no_inline_task*/
    int unsigned state;
    int pattern;
    int amplitude;
    int shift;
    int g;
    int b;
    int r;

    state = index * 7919 + 1;
    wlog = index % 4;
    hlog = (index / 4) % 4;
    pattern = (index / 16) % 4;
    dst = draw(state, 0, 1) == 1;
    qp = draw(state, 0, 63);
    lambda = draw(state, 0, 65535);
    shift = draw(state, 0, 12);
    lambda = lambda >> shift;

    if (draw(state, 0, 1) == 1) begin
      for (int c = 0; c < 3; c++)
        qpoff_rgb[c] = draw(state, -32, 31);
      for (int c = 0; c < 3; c++)
        qpoff_ycgco[c] = draw(state, -32, 31);
    end
    else
      for (int c = 0; c < 3; c++) begin
        qpoff_rgb[c] = qpoff_reset(1'b0, c);
        qpoff_ycgco[c] = qpoff_reset(1'b1, c);
      end

    if (draw(state, 0, 1) == 1) begin
      for (int e = 0; e < 16; e++)
        table0[e] = draw(state, 0, 255);
      for (int e = 0; e < 16; e++)
        table1[e] = draw(state, 0, 255);
    end
    else
      for (int e = 0; e < 16; e++) begin
        table0[e] = rate_entry_reset(e);
        table1[e] = rate_entry_reset(e);
      end

    case (draw(state, 0, 3))
      0: amplitude = 15;
      1: amplitude = 63;
      2: amplitude = 255;
      default: amplitude = 1023;
    endcase

    // Residual, row by row
    for (int y = 0; y < (4 << hlog); y++)
      for (int x = 0; x < (4 << wlog); x++) begin
        case (pattern)
          0: begin
            g = draw(state, -amplitude - 1, amplitude);
            b = draw(state, -amplitude - 1, amplitude);
            r = draw(state, -amplitude - 1, amplitude);
          end
          1: begin
            g = draw(state, 0, 1) == 1 ? 1023 : -1024;
            b = draw(state, 0, 1) == 1 ? 1023 : -1024;
            r = draw(state, 0, 1) == 1 ? 1023 : -1024;
          end
          2: begin
            g = clip11(((x - y) * amplitude >>> 5) + draw(state, -3, 3));
            b = clip11(((x + y) * amplitude >>> 6) + draw(state, -3, 3));
            r = clip11(((y - x) * amplitude >>> 4) + draw(state, -3, 3));
          end
          default: begin
            g = draw(state, -amplitude - 1, amplitude);
            b = clip11(g + draw(state, -8, 8));
            r = clip11(g + draw(state, -8, 8));
          end
        endcase
        res[0][y][x] = g;
        res[1][y][x] = b;
        res[2][y][x] = r;
      end
  endfunction

  // Entries outside the unit are 0, so the unit's own corner is enough.
  function automatic longint checksum(const ref int blocks[3][32][32], input int rows,
                                      input int columns);
    /*verilator no_inline_task*/
    longint total;
    int weight;
    total = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < rows; i++)
        for (int j = 0; j < columns; j++) begin
          weight = 1 + c * 1024 + i * 32 + j;
          total += longint'(blocks[c][i][j]) * longint'(weight);
        end
    return total;
  endfunction

  // Transform matrices
  function automatic int check_matrix(input int size_log);
    /*verilator no_inline_task*/
    int failed = 0;
    int length;
    longint norm;
    longint dot;

    length = 4 << size_log;
    norm = 4096 * length;
    for (int k = 0; k < length; k++) begin
      failed += check($sformatf("T%0d[%0d][0] from T32", length, k), transform_entry(size_log, 1'b0, k, 0),
            dct32_entry(k * 32 / length, 0));
      for (int n = 0; n < length; n++)
        failed += check($sformatf("T%0d[%0d] symmetry at %0d", length, k, n),
              transform_entry(size_log, 1'b0, k, length - 1 - n),
              (k % 2 == 0 ? 1 : -1) * transform_entry(size_log, 1'b0, k, n));
      for (int j = 0; j < length; j++) begin
        dot = 0;
        for (int n = 0; n < length; n++)
          dot += longint'(transform_entry(size_log, 1'b0, k, n) * transform_entry(size_log, 1'b0, j, n));
        if (j == k)
          failed += check_true($sformatf("T%0d row %0d norm within 0.2%%", length, k),
                     (dot - norm) * 500 <= norm && (norm - dot) * 500 <= norm);
        else
          failed += check_true($sformatf("T%0d rows %0d, %0d nearly orthogonal", length, k, j),
                     dot * 200 <= norm && -dot * 200 <= norm);
      end
    end
    return failed;
  endfunction

  function automatic int test_matrices();
    /*verilator no_inline_task*/
    int failed = 0;
    int t4[4][4] = '{'{64, 64, 64, 64}, '{83, 36, -36, -83}, '{64, -64, -64, 64}, '{36, -83, 83, -36}};
    int s4[4][4] = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
    int t8_row1[8] = '{89, 75, 50, 18, -18, -50, -75, -89};
    int t8_row3[8] = '{75, -18, -89, -50, 50, 89, 18, -75};
    int t16_row1[8] = '{90, 87, 80, 70, 57, 43, 25, 9};
    int t32_row1[16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};

    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 4; n++) begin
        failed += check($sformatf("T4[%0d][%0d]", k, n), transform_entry(0, 1'b0, k, n), t4[k][n]);
        failed += check($sformatf("S4[%0d][%0d]", k, n), transform_entry(0, 1'b1, k, n), s4[k][n]);
      end
    for (int n = 0; n < 8; n++) begin
      failed += check($sformatf("T8[1][%0d]", n), transform_entry(1, 1'b0, 1, n), t8_row1[n]);
      failed += check($sformatf("T8[3][%0d]", n), transform_entry(1, 1'b0, 3, n), t8_row3[n]);
      failed += check($sformatf("T8 with dst [1][%0d]", n), transform_entry(1, 1'b1, 1, n), t8_row1[n]);
      failed += check($sformatf("T16[1][%0d]", n), transform_entry(2, 1'b0, 1, n), t16_row1[n]);
    end
    for (int n = 0; n < 16; n++)
      failed += check($sformatf("T32[1][%0d]", n), transform_entry(3, 1'b0, 1, n), t32_row1[n]);

    for (int size_log = 0; size_log < 4; size_log++)
      failed += check_matrix(size_log);
    return failed;
  endfunction

  // DC-only 4x4 block, worked by hand
  function automatic int test_dc_block();
    /*verilator no_inline_task*/
    int failed = 0;
    int block[32][32];
    int coef[32][32];
    int dst_coef[32][32];
    int peak;
    int res[3][32][32];
    int levels[3][32][32];
    int recon[3][32][32];
    int table0[16];
    int table1[16];
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    longint distortion;
    int rate;
    int level_full_max;

    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++) begin
        block[y][x] = 10;
        res[0][y][x] = 10;
      end

    // Rows (2560 + 4) >> 3 = 320, columns (81920 + 128) >> 8 = 320
    peak = forward_2d(0, 0, 1'b0, 1'b0, 1'b0, block, coef);
    for (int u = 0; u < 4; u++)
      for (int v = 0; v < 4; v++)
        failed += check($sformatf("DC block C[%0d][%0d]", u, v), coef[u][v], u == 0 && v == 0 ? 320 : 0);
    failed += check("DC block peak", peak, 320);

    // With DST-VII: rows 303, 93, 45, 20, then C = (rowsum[v] * row[u] + 128) >> 8
    peak = forward_2d(0, 0, 1'b1, 1'b1, 1'b0, block, dst_coef);
    failed += check("DST block C[0][0]", dst_coef[0][0], 286);
    failed += check("DST block C[1][0]", dst_coef[1][0], 88);
    failed += check("DST block C[0][1]", dst_coef[0][1], 88);
    failed += check("DST block C[2][1]", dst_coef[2][1], 13);
    failed += check("DST block C[3][3]", dst_coef[3][3], 1);

    // QP 22: per 3, rem 4, qbits 20, level (5242880 + 350208) >> 20 = 5, dequantized
    // (40960 + 64) >> 7 = 320, columns (20480 + 64) >> 7 = 160, rows (10240 + 512) >> 10 = 10
    failed += check("DC level", quantize(320, 22, 0, 0, 1'b0), 5);
    failed += check("DC dequantized", dequantize(5, 22, 0, 0), 320);
    default_settings(table0, table1, qpoff_rgb, qpoff_ycgco);
    run_space(0, 0, 1'b0, 1'b0, 22, qpoff_rgb, table0, table1, res, levels, recon, distortion,
              rate, level_full_max);
    for (int u = 0; u < 4; u++)
      for (int v = 0; v < 4; v++)
        failed += check($sformatf("DC block level[0][%0d][%0d]", u, v), levels[0][u][v], u == 0 && v == 0 ? 5 : 0);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        failed += check($sformatf("DC block recon G[%0d][%0d]", y, x), recon[0][y][x], 10);
    failed += check_long("DC block distortion", distortion, 0);
    // Table 0 entry 5 once and entry 0 fifteen times, table 1 entry 0 thirty-two times
    failed += check("DC block rate", rate, 32 + 15 * 2 + 32 * 2);
    failed += check_long("DC block cost at lambda 64", cost(distortion, rate, LAMBDA_RESET), 64 * 126);
    failed += check("DC block level_full_max", level_full_max, 5);
    return failed;
  endfunction

  // Inverse column pass beyond 16 bits, worked by hand. Column 0 of a 4x4 block at
  // 32767 gives sums of 247, -47, 47 and 9 times 32767, so the first row pass input
  // clips to 32767 (not 63230), then rows give (64 * g + 512) >> 10.
  function automatic int test_inverse_clip();
    /*verilator no_inline_task*/
    int failed = 0;
    int coef[32][32];
    int block[32][32];
    int expected[4] = '{2048, -752, 752, 144};

    for (int v = 0; v < 4; v++)
      coef[0][v] = 32767;
    inverse_2d(0, 0, 1'b0, 1'b0, coef, block);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        failed += check($sformatf("inverse clip block[%0d][%0d]", y, x), block[y][x], expected[y]);
    return failed;
  endfunction

  // Lifting
  function automatic int lifting_grid(input int steps, input int step);
    /*verilator no_inline_task*/
    int failed = 0;
    int g;
    int b;
    int r;
    int y;
    int cg;
    int co;
    int g2;
    int b2;
    int r2;
    int mismatches;
    int y_low;
    int y_high;
    int chroma_low;
    int chroma_high;

    mismatches = 0;
    y_low = 0;
    y_high = 0;
    chroma_low = 0;
    chroma_high = 0;
    for (int gi = 0; gi <= steps; gi++)
      for (int bi = 0; bi <= steps; bi++)
        for (int ri = 0; ri <= steps; ri++) begin
          g = gi == steps ? 1023 : -1024 + step * gi;
          b = bi == steps ? 1023 : -1024 + step * bi;
          r = ri == steps ? 1023 : -1024 + step * ri;
          lift_forward(g, b, r, y, cg, co);
          lift_inverse(y, cg, co, g2, b2, r2);
          if (g2 != g || b2 != b || r2 != r)
            mismatches++;
          y_low = y < y_low ? y : y_low;
          y_high = y > y_high ? y : y_high;
          chroma_low = cg < chroma_low ? cg : chroma_low;
          chroma_low = co < chroma_low ? co : chroma_low;
          chroma_high = cg > chroma_high ? cg : chroma_high;
          chroma_high = co > chroma_high ? co : chroma_high;
        end
    failed += check("lifting grid round trip mismatches", mismatches, 0);
    failed += check("Y lowest", y_low, -1024);
    failed += check("Y highest", y_high, 1023);
    failed += check("Cg and Co lowest", chroma_low, -2047);
    failed += check("Cg and Co highest", chroma_high, 2047);
    return failed;
  endfunction

  function automatic int test_lifting();
    /*verilator no_inline_task*/
    int failed = 0;
    int corner[2] = '{-1024, 1023};
    int g;
    int b;
    int r;
    int y;
    int cg;
    int co;
    int g2;
    int b2;
    int r2;

    // G 1023, B -1024, R 1023: Co 2047, t -1, Cg 1024, Y 511
    lift_forward(1023, -1024, 1023, y, cg, co);
    failed += check("lift corner Y", y, 511);
    failed += check("lift corner Cg", cg, 1024);
    failed += check("lift corner Co", co, 2047);

    for (int i = 0; i < 8; i++) begin
      g = corner[i & 1];
      b = corner[(i >> 1) & 1];
      r = corner[(i >> 2) & 1];
      lift_forward(g, b, r, y, cg, co);
      lift_inverse(y, cg, co, g2, b2, r2);
      failed += check($sformatf("corner %0d G round trip", i), g2, g);
      failed += check($sformatf("corner %0d B round trip", i), b2, b);
      failed += check($sformatf("corner %0d R round trip", i), r2, r);
    end

    // Every 63rd value from -1024, and 1023
    failed += lifting_grid(33, 63);
    return failed;
  endfunction

  // Design review R3: Y, Cg and Co are clipped to 12 bits before inverse lifting
  function automatic int test_clip12();
    /*verilator no_inline_task*/
    int failed = 0;
    int g;
    int b;
    int r;
    int res[3][32][32];
    int components[3][32][32];
    int levels[3][32][32];
    int recon_components[3][32][32];
    int recon[3][32][32];
    int qp_c[3];
    int level_full_max;
    int table0[16];
    int table1[16];
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    longint distortion;
    int rate;

    // R 1023, G 0, B -1023 gives Co 2046, Y 0, Cg 0
    lift_inverse(0, 0, 2046, g, b, r);
    failed += check("R3 12-bit clip G", g, 0);
    failed += check("R3 12-bit clip B", b, -1023);
    failed += check("R3 12-bit clip R", r, 1023);
    // The same with Co clipped to 11 bits, which the model must not do
    lift_inverse(0, 0, clip11(2046), g, b, r);
    failed += check("R3 11-bit clip B", b, -511);
    failed += check("R3 11-bit clip R", r, 512);

    // One such pixel in a 4x4 unit at QP 0: its Co comes back above 1023
    res[1][2][1] = -1023;
    res[2][2][1] = 1023;
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        lift_forward(res[0][y][x], res[1][y][x], res[2][y][x],
                     components[0][y][x], components[1][y][x], components[2][y][x]);
    for (int c = 0; c < 3; c++)
      qp_c[c] = qp_clamp(0, qpoff_reset(1'b1, c));
    code_components(0, 0, 1'b0, 1'b1, qp_c, components, levels, level_full_max,
                    recon_components);
    failed += check_true($sformatf("R3 unit reconstructed Co %0d above 11 bits", recon_components[2][2][1]),
               recon_components[2][2][1] > 1023);

    default_settings(table0, table1, qpoff_rgb, qpoff_ycgco);
    run_space(0, 0, 1'b0, 1'b1, 0, qpoff_ycgco, table0, table1, res, levels, recon, distortion,
              rate, level_full_max);
    failed += check("R3 unit G", recon[0][2][1], 0);
    failed += check("R3 unit B", recon[1][2][1], -1022);
    failed += check("R3 unit R", recon[2][2][1], 1022);
    failed += check_long("R3 unit distortion", distortion, 4);
    return failed;
  endfunction

  // Design review R4: Cg and Co at plus and minus 2047 at one size
  function automatic int forward_range_size(input int wlog, input int hlog, inout int ycgco_peak,
                                             inout int rgb_peak);
    /*verilator no_inline_task*/
    int failed = 0;
    int pixel[4][3] = '{'{0, -1024, 1023}, '{0, 1023, -1024}, '{1023, -1024, -1024}, '{-1024, 1023, 1023}};
    int res[3][32][32];
    int components[3][32][32];
    int coef[32][32];
    int peak;
    int sign;
    int width;
    int height;
    int table0[16];
    int table1[16];
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    bit ycgco;
    int levels[3][32][32];
    int recon[3][32][32];
    longint dist_rgb;
    longint dist_ycgco;
    int rate_rgb;
    int rate_ycgco;
    longint cost_rgb;
    longint cost_ycgco;
    int level_full_max;

    width = 4 << wlog;
    height = 4 << hlog;
    default_settings(table0, table1, qpoff_rgb, qpoff_ycgco);

    // Co +2047, Co -2047, Cg +2047, Cg -2047; constant, rows alternating, columns alternating
    for (int variant = 0; variant < 12; variant++) begin
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          if (variant / 4 == 1)
            sign = transform_entry(hlog, 1'b0, height / 2, y) > 0 ? 0 : 1;
          else if (variant / 4 == 2)
            sign = transform_entry(wlog, 1'b0, width / 2, x) > 0 ? 0 : 1;
          else
            sign = 0;
          for (int c = 0; c < 3; c++)
            res[c][y][x] = pixel[(variant % 4) ^ sign][c];
          lift_forward(res[0][y][x], res[1][y][x], res[2][y][x],
                       components[0][y][x], components[1][y][x], components[2][y][x]);
        end
      peak = forward_2d(wlog, hlog, 1'b0, 1'b0, 1'b1, components[variant % 4 < 2 ? 2 : 1], coef);
      failed += check($sformatf("R4 peak %0dx%0d variant %0d", width, height, variant), peak, 32752);
      ycgco_peak = peak > ycgco_peak ? peak : ycgco_peak;

      // The whole unit at QP 0 and 32; the model's own assertions must hold
      for (int qp = 0; qp < 64; qp += 32)
        run_unit(wlog, hlog, 1'b0, qp, LAMBDA_RESET, qpoff_rgb, qpoff_ycgco, table0, table1,
                 res, ycgco, levels, recon, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco,
                 cost_rgb, cost_ycgco, level_full_max);
    end

    // RGB: -1024 everywhere reaches exactly -32768, which still fits
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        components[0][y][x] = -1024;
    peak = forward_2d(wlog, hlog, 1'b0, 1'b0, 1'b0, components[0], coef);
    failed += check($sformatf("RGB peak %0dx%0d", width, height), peak, 32768);
    failed += check($sformatf("RGB DC %0dx%0d", width, height), coef[0][0], -32768);
    rgb_peak = peak > rgb_peak ? peak : rgb_peak;
    return failed;
  endfunction

  function automatic int test_forward_range(output int ycgco_peak, output int rgb_peak);
    /*verilator no_inline_task*/
    int failed = 0;
    ycgco_peak = 0;
    rgb_peak = 0;
    for (int size = 0; size < 16; size++)
      failed += forward_range_size(size % 4, size / 4, ycgco_peak, rgb_peak);
    return failed;
  endfunction

  // Design review R12: quantizer at the reset offsets -5, +1, +3
  function automatic int test_quantizer();
    /*verilator no_inline_task*/
    int failed = 0;
    int expected_qp[3] = '{27, 33, 35};
    int expected_level[3] = '{35, 17, 14};
    int expected_dequantized[3] = '{1995, 1938, 2016};
    int qp_c;

    failed += check("reset offset Y", qpoff_reset(1'b1, 0), -5);
    failed += check("reset offset Cg", qpoff_reset(1'b1, 1), 1);
    failed += check("reset offset Co", qpoff_reset(1'b1, 2), 3);
    failed += check("QPOFF_YCGCO reset value",
          (qpoff_reset(1'b1, 0) & 63) | ((qpoff_reset(1'b1, 1) & 63) << 8) | ((qpoff_reset(1'b1, 2) & 63) << 16),
          32'h0003013B);
    failed += check("rate entry 0 reset", rate_entry_reset(0), 2);
    failed += check("rate entry 15 reset", rate_entry_reset(15), 92);

    failed += check("qp 3 offset -5 clamps", qp_clamp(3, -5), 0);
    failed += check("qp 62 offset +3 clamps", qp_clamp(62, 3), 63);

    // 8x8 YCgCo-R at QP 32, C = +-1000. Y: per 4, rem 3, qbits 19,
    // (18396000 + 175104) >> 19 = 35; Cg: qbits 20, 17; Co: rem 5, 14
    for (int c = 0; c < 3; c++) begin
      qp_c = qp_clamp(32, qpoff_reset(1'b1, c));
      failed += check($sformatf("YCgCo-R qp_c %0d", c), qp_c, expected_qp[c]);
      failed += check($sformatf("YCgCo-R level %0d", c), quantize(1000, qp_c, 1, 1, 1'b1), expected_level[c]);
      failed += check($sformatf("YCgCo-R level %0d negative", c), quantize(-1000, qp_c, 1, 1, 1'b1),
            -expected_level[c]);
      failed += check($sformatf("dequantized %0d", c), dequantize(expected_level[c], qp_c, 1, 1),
            expected_dequantized[c]);
      failed += check($sformatf("dequantized %0d negative", c), dequantize(-expected_level[c], qp_c, 1, 1),
            -expected_dequantized[c]);
    end
    // RGB 8x8: qbits 21, (20560000 + 700416) >> 21 = 10; RGB 8x4: QS 29127, qbits 22, 7
    failed += check("RGB 8x8 level", quantize(1000, 32, 1, 1, 1'b0), 10);
    failed += check("RGB 8x4 level", quantize(1000, 32, 1, 0, 1'b0), 7);
    failed += check("quant bits lowest", quant_bits(0, 3, 3, 1'b1), 13);
    failed += check("quant bits highest", quant_bits(63, 0, 0, 1'b0), 27);

    // Wrap to 16 bits, and the dequantizer's clip
    failed += check("wrap 52428", wrap16(52428), -13108);
    failed += check("wrap -40000", wrap16(-40000), 25536);
    failed += check("wrap 32767", wrap16(32767), 32767);
    failed += check("wrap -32768", wrap16(-32768), -32768);
    failed += check("largest level, 32x32 RGB QP 0", quantize(32767, 0, 3, 3, 1'b0), 52426);
    failed += check("dequantizer clip", dequantize(32767, 63, 3, 3), 32767);
    failed += check("dequantizer clip negative", dequantize(-32768, 63, 3, 3), -32768);
    return failed;
  endfunction

  // Rate, cost and the select
  function automatic int test_decision();
    /*verilator no_inline_task*/
    int failed = 0;
    int entries[16];
    for (int e = 0; e < 16; e++)
      entries[e] = 100 + e;
    failed += check("rate entry 7", rate_entry(-7, entries), 107);
    failed += check("rate entry saturates", rate_entry(-32768, entries), 115);
    failed += check_long("cost", cost(64'd1000, 20, 3), 1060);
    failed += check_long("largest cost", cost(64'd12872454144, 783360, 65535), 64'd64209951744);
    failed += check_true("tie goes to RGB", !select_ycgco(64'd500, 64'd500));
    failed += check_true("lower YCgCo-R cost wins", select_ycgco(64'd500, 64'd499));
    failed += check_true("higher YCgCo-R cost loses", !select_ycgco(64'd500, 64'd501));
    return failed;
  endfunction

  // Round trips at QP 0, random residual of +-200
  function automatic int round_trip_size(input int wlog, input int hlog, ref int unsigned state,
                                          inout int rgb_error, inout int ycgco_error);
    /*verilator no_inline_task*/
    int failed = 0;
    int res[3][32][32];
    int levels[3][32][32];
    int recon[3][32][32];
    int table0[16];
    int table1[16];
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    longint distortion;
    int rate;
    int level_full_max;
    int difference;

    default_settings(table0, table1, qpoff_rgb, qpoff_ycgco);
    for (int c = 0; c < 3; c++)
      for (int y = 0; y < (4 << hlog); y++)
        for (int x = 0; x < (4 << wlog); x++)
          res[c][y][x] = draw(state, -200, 200);

    for (int space = 0; space < 2; space++) begin
      if (space == 1)
        run_space(wlog, hlog, 1'b0, 1'b1, 0, qpoff_ycgco, table0, table1, res, levels, recon,
                  distortion, rate, level_full_max);
      else
        run_space(wlog, hlog, 1'b0, 1'b0, 0, qpoff_rgb, table0, table1, res, levels, recon,
                  distortion, rate, level_full_max);
      failed += check_true($sformatf("round trip %0dx%0d space %0d without wrap", 4 << wlog, 4 << hlog, space),
                 level_full_max <= 32767);
      for (int c = 0; c < 3; c++)
        for (int y = 0; y < (4 << hlog); y++)
          for (int x = 0; x < (4 << wlog); x++) begin
            difference = magnitude(recon[c][y][x] - res[c][y][x]);
            if (space == 1)
              ycgco_error = difference > ycgco_error ? difference : ycgco_error;
            else
              rgb_error = difference > rgb_error ? difference : rgb_error;
          end
    end
    return failed;
  endfunction

  function automatic int test_round_trip(output int rgb_error, output int ycgco_error);
    /*verilator no_inline_task*/
    int failed = 0;
    int unsigned state;
    state = 12345;
    rgb_error = 0;
    ycgco_error = 0;
    for (int size = 0; size < 16; size++)
      failed += round_trip_size(size % 4, size / 4, state, rgb_error, ycgco_error);
    failed += check_true($sformatf("RGB round trip error %0d at most 4", rgb_error), rgb_error <= 4);
    failed += check_true($sformatf("YCgCo-R round trip error %0d at most 8", ycgco_error), ycgco_error <= 8);
    return failed;
  endfunction

  // Units against the separate reference in act_model_cases_pkg
  function automatic int reference_case(input int index, inout int ycgco_count);
    /*verilator no_inline_task*/
    int failed = 0;
    int wlog;
    int hlog;
    bit dst;
    int qp;
    int lambda;
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    int table0[16];
    int table1[16];
    int res[3][32][32];
    bit ycgco;
    int levels[3][32][32];
    int recon[3][32][32];
    int space_levels[3][32][32];
    int space_recon[3][32][32];
    longint dist_rgb;
    longint dist_ycgco;
    int rate_rgb;
    int rate_ycgco;
    longint cost_rgb;
    longint cost_ycgco;
    int level_full_max;
    longint distortion;
    int rate;
    int full;
    longint got[FIELD_COUNT];

    make_case(index, wlog, hlog, dst, qp, lambda, qpoff_rgb, qpoff_ycgco, table0, table1, res);
    run_unit(wlog, hlog, dst, qp, lambda, qpoff_rgb, qpoff_ycgco, table0, table1, res, ycgco,
             levels, recon, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb, cost_ycgco,
             level_full_max);
    got[0] = longint'(ycgco);
    got[1] = dist_rgb;
    got[2] = dist_ycgco;
    got[3] = longint'(rate_rgb);
    got[4] = longint'(rate_ycgco);
    got[5] = cost_rgb;
    got[6] = cost_ycgco;
    got[7] = longint'(level_full_max);
    got[8] = checksum(levels, 4 << wlog, 4 << hlog);
    got[9] = checksum(recon, 4 << hlog, 4 << wlog);

    run_space(wlog, hlog, dst, 1'b0, qp, qpoff_rgb, table0, table1, res, space_levels,
              space_recon, distortion, rate, full);
    got[10] = checksum(space_levels, 4 << wlog, 4 << hlog);
    got[11] = checksum(space_recon, 4 << hlog, 4 << wlog);
    failed += check_long($sformatf("case %0d RGB distortion of code_color_space", index), distortion, dist_rgb);

    run_space(wlog, hlog, dst, 1'b1, qp, qpoff_ycgco, table0, table1, res, space_levels,
              space_recon, distortion, rate, full);
    got[12] = checksum(space_levels, 4 << wlog, 4 << hlog);
    got[13] = checksum(space_recon, 4 << hlog, 4 << wlog);
    failed += check($sformatf("case %0d YCgCo-R rate of code_color_space", index), rate, rate_ycgco);

    for (int field = 0; field < FIELD_COUNT; field++)
      failed += check_long($sformatf("case %0d field %0d", index, field), got[field],
                 reference_value(index, field));
    ycgco_count += ycgco ? 1 : 0;
    return failed;
  endfunction

  function automatic int test_reference_cases();
    /*verilator no_inline_task*/
    int failed = 0;
    int ycgco_count;
    ycgco_count = 0;
    for (int index = 0; index < CASE_COUNT; index++)
      failed += reference_case(index, ycgco_count);
    failed += check_true($sformatf("both color spaces chosen (%0d of %0d YCgCo-R)", ycgco_count, CASE_COUNT),
               ycgco_count > 0 && ycgco_count < CASE_COUNT);
    return failed;
  endfunction

  // A Co of 2047 at 32x32 without the extra shift must trip the range assertion
  function automatic void broken_call();
    /*verilator no_inline_task*/
    int components[3][32][32];
    int coef[32][32];
    int peak;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        components[2][y][x] = 2047;
    $display("act_model_tb: forward transform of Co = 2047 at 32x32 without the extra shift");
    peak = forward_2d(3, 3, 1'b0, 1'b0, 1'b0, components[2], coef);
    $display("act_model_tb: peak %0d", peak);
  endfunction

  initial begin
    int ycgco_peak;
    int rgb_peak;
    int rgb_error;
    int ycgco_error;
    int failures;

    failures = 0;
    if ($test$plusargs("broken")) begin
      broken_call();
      $finish;
    end
    else begin
      failures += test_matrices();
      failures += test_dc_block();
      failures += test_inverse_clip();
      failures += test_lifting();
      failures += test_clip12();
      failures += test_forward_range(ycgco_peak, rgb_peak);
      failures += test_quantizer();
      failures += test_decision();
      failures += test_round_trip(rgb_error, ycgco_error);
      failures += test_reference_cases();

      $display("FIGURE forward_peak_ycgco %0d", ycgco_peak);
      $display("FIGURE forward_peak_rgb %0d", rgb_peak);
      $display("FIGURE round_trip_error_rgb %0d", rgb_error);
      $display("FIGURE round_trip_error_ycgco %0d", ycgco_error);
      $display("act_model_tb: %0d checks failed", failures);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $error("BENCH FAIL");
      $finish;
    end
  end

endmodule
