// Sum of squared errors of one unit, in RGB
module act_sse #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [LANES-1:0][10:0] orig_g,
  input  logic [LANES-1:0][10:0] orig_b,
  input  logic [LANES-1:0][10:0] orig_r,
  input  logic [LANES-1:0][10:0] recon_g,
  input  logic [LANES-1:0][10:0] recon_b,
  input  logic [LANES-1:0][10:0] recon_r,
  output logic [39:0]            sum,
  output logic                   sum_valid
);

  localparam int SAMPLES = 3 * LANES;

  // beat flags, difference, square, accumulate
  logic [1:0] valid_pipe;
  logic [1:0] last_pipe;
  logic [1:0] clear_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      clear_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      clear_pipe <= {clear_pipe[0], clear};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[0], in_last};
  end

  // differences
  logic signed [11:0] difference_next [SAMPLES];
  logic signed [11:0] difference [SAMPLES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      difference_next[3 * i] = $signed(orig_g[i]) - $signed(recon_g[i]);
      difference_next[3 * i + 1] = $signed(orig_b[i]) - $signed(recon_b[i]);
      difference_next[3 * i + 2] = $signed(orig_r[i]) - $signed(recon_r[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      difference[k] <= difference_next[k];
    end
  end

  // Squared errors
  // Each difference d is split as 64 h + l, with h = d >>> 6 and l = d[5:0], so
  // d^2 = 4096 h^2 + l^2 + 128 h l. The first two parts do not overlap and are
  // summed here over the three colors, and the cross terms are summed apart.
  // The next stage, which has time to spare, adds the two, so this stage holds
  // no full square.
  logic [23:0]        outer_sum [LANES];
  logic signed [13:0] cross_sum [LANES];

  function automatic logic [22:0] outer_term(input logic signed [11:0] value);
    logic signed [5:0] high;
    logic [5:0]        low;
    high = value[11:6];
    low = value[5:0];
    return {11'(high * high), 12'(low * low)};
  endfunction

  function automatic logic signed [11:0] cross_term(input logic signed [11:0] value);
    logic signed [5:0] high;
    logic signed [6:0] low;
    high = value[11:6];
    low = {1'b0, value[5:0]};
    return 12'(high * low);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      outer_sum[i] <= 24'(outer_term(difference[3 * i])) + 24'(outer_term(difference[3 * i + 1]))
                      + 24'(outer_term(difference[3 * i + 2]));
      cross_sum[i] <= 14'(cross_term(difference[3 * i])) + 14'(cross_term(difference[3 * i + 1]))
                      + 14'(cross_term(difference[3 * i + 2]));
    end
  end

  // beat total and running sum
  logic [25:0] beat_sum;
  logic [39:0] sum_base;

  always_comb begin
    beat_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_sum = beat_sum + 26'(outer_sum[i]) + 26'({{5{cross_sum[i][13]}}, cross_sum[i], 7'd0});
    end
  end

  // The clear travels with the beats, so it zeroes the sum just before the
  // first beat of the next unit is added.
  assign sum_base = clear_pipe[1] ? 40'd0 : sum;

  always_ff @(posedge clk) begin
    if (clear_pipe[1] || valid_pipe[1]) begin
      sum <= sum_base + (valid_pipe[1] ? 40'(beat_sum) : 40'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_pipe[1] & last_pipe[1];
    end
  end

endmodule
