// Inverse YCgCo-R lifting with the 11-bit clip, one pipeline stage
module act_lift_inverse #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   en,
  input  logic                   in_valid,
  input  logic [LANES-1:0][11:0] y,
  input  logic [LANES-1:0][11:0] cg,
  input  logic [LANES-1:0][11:0] co,
  output logic                   out_valid,
  output logic [LANES-1:0][10:0] g,
  output logic [LANES-1:0][10:0] b,
  output logic [LANES-1:0][10:0] r
);

  // We expand the lifting steps into sums with no chained carries:
  // G = Y + Cg - (Cg >>> 1), B = Y - (Cg >>> 1) - (Co >>> 1) and
  // R = Y - (Cg >>> 1) + Co - (Co >>> 1).
  logic signed [14:0] y_wide [LANES];
  logic signed [14:0] cg_wide [LANES];
  logic signed [14:0] co_wide [LANES];
  logic signed [14:0] cg_half [LANES];
  logic signed [14:0] co_half [LANES];
  logic signed [14:0] green_wide [LANES];
  logic signed [14:0] blue_wide [LANES];
  logic signed [14:0] red_wide [LANES];
  logic [LANES-1:0][10:0] g_next;
  logic [LANES-1:0][10:0] b_next;
  logic [LANES-1:0][10:0] r_next;

  function automatic logic [10:0] clip11(input logic signed [14:0] value);
    if (value > 15'sd1023) begin
      return 11'h3ff;
    end else if (value < -15'sd1024) begin
      return 11'h400;
    end
    return value[10:0];
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      y_wide[i] = 15'($signed(y[i]));
      cg_wide[i] = 15'($signed(cg[i]));
      co_wide[i] = 15'($signed(co[i]));
      cg_half[i] = cg_wide[i] >>> 1;
      co_half[i] = co_wide[i] >>> 1;
      green_wide[i] = y_wide[i] + cg_wide[i] - cg_half[i];
      blue_wide[i] = y_wide[i] - cg_half[i] - co_half[i];
      red_wide[i] = y_wide[i] - cg_half[i] + co_wide[i] - co_half[i];
      g_next[i] = clip11(green_wide[i]);
      b_next[i] = clip11(blue_wide[i]);
      r_next[i] = clip11(red_wide[i]);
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
      g <= g_next;
      b <= b_next;
      r <= r_next;
    end
  end

endmodule
