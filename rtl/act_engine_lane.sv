// One lane: the products of one output and their rounded sum, over two register stages
// With two phases the lane serves two outputs of a beat in turn, and the sum of
// each phase's products lands in that phase's own sum register.
module act_engine_lane #(
  parameter int PRODUCTS = 16,
  parameter int DATA_WIDTH = 17,
  parameter int SUM_WIDTH = 28,
  parameter int PHASES = 1
) (
  input  logic                         group_clk,
  input  logic                         total_clk [PHASES],
  input  logic signed [DATA_WIDTH-1:0] data [PRODUCTS],
  input  logic signed [7:0]            coefficient [PRODUCTS],
  input  logic signed [SUM_WIDTH-1:0]  rounding,
  output logic signed [SUM_WIDTH-1:0]  sum [PHASES]
);

  localparam int GROUP_SIZE = 2;
  localparam int GROUPS = PRODUCTS / GROUP_SIZE;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + 8;

  logic signed [SUM_WIDTH-1:0] group_sum [GROUPS];
  logic signed [SUM_WIDTH-1:0] group_next [GROUPS];
  logic signed [PRODUCT_WIDTH-1:0] product [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] total;

  // Products, summed by pairs
  always_comb begin
    for (int p = 0; p < PRODUCTS; p++) begin
      product[p] = data[p] * coefficient[p];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int p = 0; p < GROUP_SIZE; p++) begin
        group_next[g] = group_next[g] + SUM_WIDTH'(product[GROUP_SIZE * g + p]);
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_sum <= group_next;
  end

  // Lane total
  always_comb begin
    total = rounding;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + group_sum[g];
    end
  end

  for (genvar q = 0; q < PHASES; q++) begin : g_phase
    logic signed [SUM_WIDTH-1:0] phase_sum;

    always_ff @(posedge total_clk[q]) begin
      phase_sum <= total;
    end

    assign sum[q] = phase_sum;
  end

endmodule
