// Dequantizer of LANES levels a beat, scaled as the standard's decoder
// does. The shifts of the standard (left by 4 + qp / 6, then a rounding right
// shift by bdShift) fold into one net shift: a rounding right shift of the
// product when bdShift is larger, an exact left shift otherwise. Stage 1 looks
// up the scale, stage 2 multiplies and rounds, stage 3 shifts and clips.
module act_dequantizer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   en,
  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [LANES-1:0][15:0] level,
  input  logic [5:0]             qp,
  input  logic                   rect,
  input  logic [2:0]             half_sum,
  output logic                   out_valid,
  output logic                   out_last,
  output logic [LANES-1:0][15:0] coef
);

  localparam int DEPTH = 3;

  function automatic logic [6:0] level_scale(input logic rect_flag, input logic [2:0] remainder);
    case ({rect_flag, remainder})
      4'b0_000: return 7'd40;
      4'b0_001: return 7'd45;
      4'b0_010: return 7'd51;
      4'b0_011: return 7'd57;
      4'b0_100: return 7'd64;
      4'b0_101: return 7'd72;
      4'b1_000: return 7'd57;
      4'b1_001: return 7'd64;
      4'b1_010: return 7'd72;
      4'b1_011: return 7'd80;
      4'b1_100: return 7'd90;
      4'b1_101: return 7'd102;
      default: return 7'd0;
    endcase
  endfunction

  // beat flags
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else if (en) begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      last_pipe <= {last_pipe[DEPTH-2:0], in_last};
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];
  assign out_last = last_pipe[DEPTH-1];

  // scale lookup and net shift, bdShift - 4 - qp / 6 in -7..7
  logic [3:0]        period;
  logic [2:0]        remainder;
  logic signed [4:0] net_shift;

  assign period = 4'(qp / 6'd6);
  assign remainder = 3'(qp % 6'd6);
  assign net_shift = $signed(5'd1 + 5'(rect) + 5'(half_sum)) - $signed(5'(period));

  logic [LANES-1:0][15:0] level_1;
  logic [6:0]             scale_1;
  logic                   right_1;
  logic [2:0]             amount_1;

  always_ff @(posedge clk) begin
    if (en) begin
      level_1 <= level;
      scale_1 <= level_scale(rect, remainder);
      right_1 <= net_shift > 5'sd0;
      amount_1 <= (net_shift > 5'sd0) ? 3'(net_shift) : 3'(-net_shift);
    end
  end

  // multiply and round
  logic [23:0]        round_1;
  logic signed [23:0] product_next [LANES];

  assign round_1 = right_1 ? (24'd1 << amount_1) >> 1 : 24'd0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      product_next[i] = 24'($signed(level_1[i]) * $signed({1'b0, scale_1})) + $signed(round_1);
    end
  end

  logic signed [23:0] product_2 [LANES];
  logic               right_2;
  logic [2:0]         amount_2;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int i = 0; i < LANES; i++) begin
        product_2[i] <= product_next[i];
      end
      right_2 <= right_1;
      amount_2 <= amount_1;
    end
  end

  // shift and clip
  logic signed [30:0] product_wide [LANES];
  logic signed [30:0] shifted [LANES];
  logic [LANES-1:0][15:0] coef_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      product_wide[i] = 31'(product_2[i]);
      if (right_2) begin
        shifted[i] = product_wide[i] >>> amount_2;
      end else begin
        shifted[i] = product_wide[i] <<< amount_2;
      end
      if (shifted[i] > 31'sd32767) begin
        coef_next[i] = 16'h7fff;
      end else if (shifted[i] < -31'sd32768) begin
        coef_next[i] = 16'h8000;
      end else begin
        coef_next[i] = shifted[i][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      coef <= coef_next;
    end
  end

endmodule
