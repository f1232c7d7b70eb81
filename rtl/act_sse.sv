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

  // squared errors of each pixel, each below 3 * 2047^2 < 2^24
  function automatic logic [23:0] square(input logic signed [11:0] value);
    return 24'(value * value);
  endfunction

  logic [23:0] pixel_sum [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      pixel_sum[i] <= square(difference[3 * i]) + square(difference[3 * i + 1])
                      + square(difference[3 * i + 2]);
    end
  end

  // beat total and running sum
  logic [25:0] beat_sum;
  logic [39:0] sum_base;

  always_comb begin
    beat_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_sum = beat_sum + 26'(pixel_sum[i]);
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
