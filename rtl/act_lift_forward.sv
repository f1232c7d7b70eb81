// Forward YCgCo-R lifting, one pipeline stage
module act_lift_forward #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   en,
  input  logic                   in_valid,
  input  logic [LANES-1:0][10:0] g,
  input  logic [LANES-1:0][10:0] b,
  input  logic [LANES-1:0][10:0] r,
  output logic                   out_valid,
  output logic [LANES-1:0][11:0] y,
  output logic [LANES-1:0][11:0] cg,
  output logic [LANES-1:0][11:0] co
);

  // We use t = (R + B) >>> 1 and Y = (G + t) >>> 1, which equal the lifting
  // steps B + (Co >>> 1) and t + (Cg >>> 1) exactly and shorten the chain.
  logic signed [11:0] red_blue_sum [LANES];
  logic signed [10:0] blue_lifted [LANES];
  logic signed [11:0] luma_sum [LANES];
  logic [LANES-1:0][11:0] y_next;
  logic [LANES-1:0][11:0] cg_next;
  logic [LANES-1:0][11:0] co_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      red_blue_sum[i] = $signed(r[i]) + $signed(b[i]);
      blue_lifted[i] = red_blue_sum[i][11:1];
      co_next[i] = $signed(r[i]) - $signed(b[i]);
      cg_next[i] = $signed(g[i]) - blue_lifted[i];
      luma_sum[i] = $signed(g[i]) + blue_lifted[i];
      y_next[i] = {luma_sum[i][11], luma_sum[i][11:1]};
    end
  end

  localparam int DEPTH = 1;

  logic [DEPTH-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else if (en) begin
      valid_pipe <= DEPTH'({valid_pipe, in_valid});
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];

  always_ff @(posedge clk) begin
    if (en) begin
      y <= y_next;
      cg <= cg_next;
      co <= co_next;
    end
  end

endmodule
