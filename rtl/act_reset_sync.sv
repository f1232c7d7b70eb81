// Reset synchronizer, active-low pin to active-high synchronous reset
module act_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  // Both edges of the pin are synchronized, so the flops behind it can be
  // scan flops without a reset pin. In test the pin drives the reset directly.
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= ~rst_n_in;
    stage_second <= stage_first;
  end

  assign rst = scan_mode ? ~rst_n_in : stage_second;

endmodule
