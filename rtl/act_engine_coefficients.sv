// Coefficient table of one lane, indexed by pass length, DST flag and beat, with a registered output
module act_engine_coefficients #(
  parameter bit INVERSE = 1'b0,
  parameter int LANE = 0,
  parameter int PRODUCTS = 16
) (
  input  logic              clk,
  input  logic [1:0]        size_log,
  input  logic              dst,
  input  logic [2:0]        beat,
  output logic signed [7:0] coefficient [PRODUCTS]
);

  import act_engine_pkg::*;

  typedef logic [63:0][PRODUCTS-1:0][7:0] lane_table_t;

  function automatic lane_table_t build_table();
    lane_table_t entries;
    for (int row = 0; row < 64; row++) begin
      for (int p = 0; p < PRODUCTS; p++) begin
        entries[row][p] = 8'(lane_coefficient(INVERSE, LANE, row / 16, (row / 8) % 2 == 1, row % 8, p));
      end
    end
    return entries;
  endfunction

  localparam lane_table_t TABLE = build_table();

  always_ff @(posedge clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      coefficient[p] <= $signed(TABLE[{size_log, dst, beat}][p]);
    end
  end

endmodule
