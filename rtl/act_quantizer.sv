// Forward quantizer of LANES coefficients a beat. It multiplies the signed
// coefficient by the scale, so that no lane negates: a negative coefficient
// takes the bias 2^qbits - 1 - offset, which turns the floor of the shift into
// the ceiling that sign(C) * ((|C| * QS + offset) >> qbits) needs. Stage 1 looks
// up the scale, stage 2 multiplies, and stage 3 adds the bias and shifts by
// qbits.
module act_quantizer #(
  parameter int LANES = 4,
  parameter bit YCGCO = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   en,
  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [LANES-1:0][15:0] coef,
  input  logic [5:0]             qp,
  input  logic                   rect,
  input  logic [2:0]             half_sum,
  output logic                   out_valid,
  output logic                   out_last,
  output logic [LANES-1:0][18:0] level_full,
  output logic [LANES-1:0][15:0] level,
  output logic [5:0]             out_qp,
  output logic                   out_rect,
  output logic [2:0]             out_half_sum
);

  localparam int DEPTH = 3;

  // scale and period tables, indexed by {rect, qp} and qp
  function automatic logic [15:0] quant_scale(input int index);
    logic [15:0] scales [12] = '{16'd26214, 16'd23302, 16'd20560, 16'd18396, 16'd16384, 16'd14564,
                                 16'd36792, 16'd32768, 16'd29127, 16'd26214, 16'd23302, 16'd20560};
    return scales[6 * (index / 64) + (index % 64) % 6];
  endfunction

  typedef logic [15:0] scale_table_t [128];
  typedef logic [3:0]  period_table_t [64];

  function automatic scale_table_t make_scale_table();
    scale_table_t table_values;
    for (int index = 0; index < 128; index++) begin
      table_values[index] = quant_scale(index);
    end
    return table_values;
  endfunction

  function automatic period_table_t make_period_table();
    period_table_t table_values;
    for (int index = 0; index < 64; index++) begin
      table_values[index] = 4'(index / 6);
    end
    return table_values;
  endfunction

  localparam scale_table_t SCALE_TABLE = make_scale_table();
  localparam period_table_t PERIOD_TABLE = make_period_table();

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

  // scale lookup, and the shift qbits - 13 = 6 + qp / 6 - half_sum - YCGCO
  logic [3:0] shift_next;

  assign shift_next = 4'd6 + PERIOD_TABLE[qp] - 4'(half_sum) - 4'(YCGCO);

  logic [LANES-1:0][15:0] coef_1;
  logic [15:0]            scale_1;
  logic [3:0]             shift_1;
  logic [5:0]             qp_1;
  logic                   rect_1;
  logic [2:0]             half_sum_1;

  always_ff @(posedge clk) begin
    if (en) begin
      coef_1 <= coef;
      scale_1 <= SCALE_TABLE[{rect, qp}];
      shift_1 <= shift_next;
      qp_1 <= qp;
      rect_1 <= rect;
      half_sum_1 <= half_sum;
    end
  end

  // multiply
  logic signed [31:0] product_next [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      product_next[i] = 32'($signed(coef_1[i]) * $signed({1'b0, scale_1}));
    end
  end

  logic signed [31:0]       product_2 [LANES];
  logic        [LANES-1:0] negative_2;
  logic        [27:0]       bias_positive_2;
  logic        [27:0]       bias_negative_2;
  logic        [3:0]        shift_2;
  logic        [5:0]        qp_2;
  logic                     rect_2;
  logic        [2:0]        half_sum_2;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int i = 0; i < LANES; i++) begin
        product_2[i] <= product_next[i];
        negative_2[i] <= coef_1[i][15];
      end
      shift_2 <= shift_1;
      qp_2 <= qp_1;
      rect_2 <= rect_1;
      half_sum_2 <= half_sum_1;
    end
  end

  // The two biases of the block follow from its shift, which is a register, so the
  // decode of the constants runs beside the product's first adder levels.
  assign bias_positive_2 = 28'(171) << (5'(shift_2) + 5'd4);
  assign bias_negative_2 = (28'(341) << (5'(shift_2) + 5'd4)) - 28'd1;

  // rounding add and shift; the bits below 2^13 are shifted out whatever qbits is
  logic signed [31:0] rounded [LANES];
  logic signed [18:0] coarse [LANES];
  logic [LANES-1:0][18:0] level_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (negative_2[i]) begin
        rounded[i] = product_2[i] + $signed({4'd0, bias_negative_2});
      end else begin
        rounded[i] = product_2[i] + $signed({4'd0, bias_positive_2});
      end
      coarse[i] = rounded[i][31:13];
      level_next[i] = coarse[i] >>> shift_2;
    end
  end

  // We keep level_full a register, because ECO-2 saturates it there on its way to level.
  always_ff @(posedge clk) begin
    if (en) begin
      level_full <= level_next;
      out_qp <= qp_2;
      out_rect <= rect_2;
      out_half_sum <= half_sum_2;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      level[i] = level_full[i][15:0];
    end
  end

endmodule
