// Coefficient table of one lane by phase, pass length, DST flag and beat, with a registered output
module act_engine_coefficients #(
  parameter bit INVERSE = 1'b0,
  parameter int LANE = 0,
  parameter int LANE_STEP = 4,
  parameter int PHASES = 1,
  parameter int PRODUCTS = 16,
  localparam int PHASE_WIDTH = PHASES == 4 ? 2 : 1
) (
  input  logic                   clk,
  // A one-phase lane has no use for the phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASE_WIDTH-1:0] phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             size_log,
  input  logic                   dst,
  input  logic [2:0]             beat,
  output logic signed [7:0]      coefficient [PRODUCTS]
);

  import act_engine_pkg::*;

  localparam int ROWS = 64 * PHASES;

  typedef logic [ROWS-1:0][PRODUCTS-1:0][7:0] lane_table_t;

  // Row {phase, size_log, dst, beat}; phase q serves the output of lane LANE + q * LANE_STEP
  function automatic lane_table_t build_table();
    lane_table_t entries;
    for (int row = 0; row < ROWS; row++) begin
      for (int p = 0; p < PRODUCTS; p++) begin
        entries[row][p] = 8'(lane_coefficient(INVERSE, LANE + (row / 64) * LANE_STEP, (row / 16) % 4,
                                              (row / 8) % 2 == 1, row % 8, p));
      end
    end
    return entries;
  endfunction

  localparam lane_table_t TABLE = build_table();

  logic [$clog2(ROWS)-1:0] row;

  if (PHASES == 1) begin : g_single
    assign row = {size_log, dst, beat};
  end else begin : g_phased
    assign row = {phase, size_log, dst, beat};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      coefficient[p] <= $signed(TABLE[row][p]);
    end
  end

endmodule
