// Assertion hold for runs from a random start
// From a random start the core's reset synchronizer may read deasserted until
// the reset pin has passed its two flops, so the design's assertions would
// judge random state. They are held off for those two clk edges.
module random_start_hold;
  initial begin
    $assertoff(0, ibisbill_act_tb.dut);
    repeat (2) @(posedge ibisbill_act_tb.clk);
    $asserton(0, ibisbill_act_tb.dut);
  end
endmodule
