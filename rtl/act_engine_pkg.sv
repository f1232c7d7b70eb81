// Transform coefficients and index maps of the transform engine
package act_engine_pkg;

  // Width of a lane sum before rounding
  localparam int SUM_WIDTH = 28;

  // DCT-II basis magnitudes A[0..32]
  function automatic int dct_magnitude(input int j);
    case (j)
      0: return 64;   1: return 90;   2: return 90;   3: return 90;
      4: return 89;   5: return 88;   6: return 87;   7: return 85;
      8: return 83;   9: return 82;  10: return 80;  11: return 78;
      12: return 75; 13: return 73;  14: return 70;  15: return 67;
      16: return 64; 17: return 61;  18: return 57;  19: return 54;
      20: return 50; 21: return 46;  22: return 43;  23: return 38;
      24: return 36; 25: return 31;  26: return 25;  27: return 22;
      28: return 18; 29: return 13;  30: return 9;   31: return 4;
      default: return 0;
    endcase
  endfunction

  // 32-point DCT-II entry T32[k][n]
  function automatic int dct32(input int k, input int n);
    int m;
    m = ((2 * n + 1) * k) % 128;
    if (m > 64) begin
      m = 128 - m;
    end
    if (m > 32) begin
      return -dct_magnitude(64 - m);
    end
    return dct_magnitude(m);
  endfunction

  // N-point DCT-II entry, N = 4 << size_log
  function automatic int dct(input int size_log, input int k, input int n);
    return dct32(k << (3 - size_log), n);
  endfunction

  // 4-point DST-VII entry S4[k][n]
  function automatic int dst4(input int k, input int n);
    int table_entries [16];
    table_entries = '{29, 55, 74, 84,
                      74, 74, 0, -74,
                      84, -29, -74, 55,
                      55, -84, 74, -29};
    return table_entries[4 * k + n];
  endfunction

  // Element of a forward vector of length N = 4 << size_log held in register
  // slot s, with the used flag on top. The loaders fold every vector so that
  // elements n and N-1-n sit in slots s and 31-s, and elements m and N/2-1-m
  // in slots s and 15-s, at every length. Slot s < 16 also gives the odd part
  // that the butterfly forms there.
  function automatic logic [5:0] folded_element(input logic [1:0] size_log, input logic [4:0] slot);
    logic [5:0] quarter;
    logic [5:0] wide;
    quarter = 6'd1 << size_log;
    wide = 6'(slot);
    if (wide < quarter) begin
      return {1'b1, slot};
    end
    if (wide >= 6'd16 - quarter && wide < 6'd16 + quarter) begin
      return {1'b1, 5'(wide - 6'd16 + 6'd2 * quarter)};
    end
    if (wide >= 6'd32 - quarter) begin
      return {1'b1, 5'(wide - 6'd32 + 6'd4 * quarter)};
    end
    return 6'd0;
  endfunction

  // Coefficient of one product of one lane, for a beat of a vector.
  // Forward: lane i gives output k = 4 * beat + i from the part of its class
  // (lane 0: EE, lane 2: EO, lanes 1 and 3: O, the odd part in folded slots).
  // Inverse: the lanes give the partial sums EE(n), O(n), EO(n) and O(N/2-1-n)
  // of quad n = beat, over the inputs of the matching class.
  // Under DST every lane sees the four raw samples in its first four products.
  function automatic int lane_coefficient(input bit inverse, input int lane, input int size_log,
                                          input bit dst, input int beat, input int product);
    int size;
    int k;
    int n;
    size = 4 << size_log;
    if (dst) begin
      if (size_log != 0 || beat != 0 || product >= 4) begin
        return 0;
      end
      return inverse ? dst4(product, lane) : dst4(lane, product);
    end
    if (beat >= size / 4) begin
      return 0;
    end
    if (!inverse) begin
      logic [5:0] element;
      k = 4 * beat + lane;
      if (lane % 2 == 1) begin
        element = folded_element(2'(size_log), 5'(product));
        return element[5] ? dct(size_log, k, int'(element[4:0])) : 0;
      end
      return product < size / 4 ? dct(size_log, k, product) : 0;
    end
    n = beat;
    case (lane)
      0: return product < size / 4 ? dct(size_log, 4 * product, n) : 0;
      1: return product < size / 2 ? dct(size_log, 2 * product + 1, n) : 0;
      2: return product < size / 4 ? dct(size_log, 4 * product + 2, n) : 0;
      default: return product < size / 2 ? dct(size_log, 2 * product + 1, size / 2 - 1 - n) : 0;
    endcase
  endfunction

  // Index of the output at a position of a beat of a first-pass vector.
  // Forward outputs come in natural order; inverse outputs in quads
  // n, N/2-1-n, N/2+n and N-1-n.
  function automatic logic [4:0] output_index(input bit inverse, input logic [1:0] size_log,
                                              input logic [2:0] beat, input logic [1:0] position);
    logic [5:0] quarter;
    quarter = 6'd1 << size_log;
    if (!inverse) begin
      return {beat, position};
    end
    case (position)
      2'd0: return 5'(beat);
      2'd1: return 5'(6'd2 * quarter - 6'd1 - 6'(beat));
      2'd2: return 5'(6'd2 * quarter + 6'(beat));
      default: return 5'(6'd4 * quarter - 6'd1 - 6'(beat));
    endcase
  endfunction

  // Beat and position at which a first-pass vector gives output index
  function automatic logic [4:0] output_slot(input bit inverse, input logic [1:0] size_log,
                                             input logic [4:0] index);
    logic [5:0] quarter;
    logic [5:0] wide;
    quarter = 6'd1 << size_log;
    wide = 6'(index);
    if (!inverse) begin
      return index;
    end
    if (wide < quarter) begin
      return {wide[2:0], 2'd0};
    end
    if (wide < 6'd2 * quarter) begin
      return {3'(6'd2 * quarter - 6'd1 - wide), 2'd1};
    end
    if (wide < 6'd3 * quarter) begin
      return {3'(wide - 6'd2 * quarter), 2'd2};
    end
    return {3'(6'd4 * quarter - 6'd1 - wide), 2'd3};
  endfunction

endpackage
