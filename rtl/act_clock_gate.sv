// Integrated clock gate
module act_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while the domain is in reset, so that the flops
  // behind it see the synchronous reset (Ibisbill-ACT design review, R5).
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
