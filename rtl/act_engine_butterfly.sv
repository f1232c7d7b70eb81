// Splits a vector into the odd and even parts that the lanes multiply
// The forward engine splits the vector with the butterfly adds of the DCT-II: O = x[n] - x[N-1-n],
// and from E = x[n] + x[N-1-n] the parts EO and EE of the next level. The inverse engine only sorts
// its inputs by frequency class (odd, 2 mod 4, 0 mod 4), because its butterfly follows the lanes.
// Under DST-VII every part carries the four raw samples. Slots past the part length are zero, so
// that stale or unknown register contents never reach a lane sum.
module act_engine_butterfly #(
  parameter bit INVERSE = 1'b0,
  localparam int ODD_WIDTH = INVERSE ? 16 : 17,
  localparam int EVEN_WIDTH = INVERSE ? 16 : 18
) (
  input  logic signed [15:0]           vector [32],
  input  logic [1:0]                   size_log,
  input  logic                         dst,
  output logic signed [ODD_WIDTH-1:0]  odd_part [16],
  output logic signed [EVEN_WIDTH-1:0] even_odd_part [8],
  output logic signed [EVEN_WIDTH-1:0] even_even_part [8]
);

  logic [3:0] quarter_length;

  assign quarter_length = 4'd1 << size_log;

  if (INVERSE) begin : g_sort

    logic [4:0] half_length;

    assign half_length = 5'd2 << size_log;

    always_comb begin
      for (int m = 0; m < 16; m++) begin
        odd_part[m] = (5'(m) < half_length) ? vector[2 * m + 1] : '0;
      end
      for (int m = 0; m < 8; m++) begin
        even_odd_part[m] = (4'(m) < quarter_length) ? vector[4 * m + 2] : '0;
        even_even_part[m] = (4'(m) < quarter_length) ? vector[4 * m] : '0;
      end
      if (dst) begin
        for (int m = 0; m < 4; m++) begin
          odd_part[m] = vector[m];
          even_odd_part[m] = vector[m];
          even_even_part[m] = vector[m];
        end
      end
    end

  end else begin : g_fold

    // The loaders fold the vector (act_engine_pkg::folded_element), so the
    // butterfly pairs fixed slots at every length. Under DST the four samples
    // sit in slots 0, 15, 16 and 31.
    logic signed [16:0] odd_fold [16];
    logic signed [15:0] samples [4];

    assign samples[0] = vector[0];
    assign samples[1] = vector[15];
    assign samples[2] = vector[16];
    assign samples[3] = vector[31];

    // Odd part: slot s against slot 31-s
    always_comb begin
      for (int n = 0; n < 16; n++) begin
        odd_fold[n] = 17'(vector[n]) - 17'(vector[31 - n]);
      end
    end

    // Even parts: slots m and 31-m against slots 15-m and 16+m, each formed
    // as one sum of four, which synthesizes smaller than two levels of adds.
    // Unused slots are zero.
    always_comb begin
      for (int m = 0; m < 16; m++) begin
        logic used;
        used = (5'(m) < 5'(quarter_length)) || (5'(m) >= 5'd16 - 5'(quarter_length));
        odd_part[m] = used ? odd_fold[m] : '0;
      end
      for (int m = 0; m < 8; m++) begin
        even_odd_part[m] = (4'(m) < quarter_length)
                         ? 18'(vector[m]) + 18'(vector[31 - m]) - 18'(vector[15 - m]) - 18'(vector[16 + m]) : '0;
        even_even_part[m] = (4'(m) < quarter_length)
                          ? 18'(vector[m]) + 18'(vector[31 - m]) + 18'(vector[15 - m]) + 18'(vector[16 + m]) : '0;
      end
      if (dst) begin
        for (int m = 0; m < 4; m++) begin
          odd_part[m] = 17'(samples[m]);
          even_odd_part[m] = 18'(samples[m]);
          even_even_part[m] = 18'(samples[m]);
        end
      end
    end

  end

endmodule
