// Unit test of act_select_queue: reservations, selects and pops in random order
module tb_act_select_queue;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reserve = 1'b0;
  logic select_valid = 1'b0;
  logic select_ycgco = 1'b0;
  logic pop = 1'b0;
  logic can_reserve;
  logic head_valid;
  logic head_ycgco;

  always #1 clk = ~clk;

  act_select_queue dut (.*);

  bit queue [$];
  int reserved = 0;
  int errors = 0;
  int pops = 0;
  bit broken = 1'b0;

  initial begin
    broken = $test$plusargs("break");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (can_reserve !== (reserved < 2)) begin
        errors++;
        $display("ERROR can_reserve %0d with %0d reserved", can_reserve, reserved);
      end
      if (head_valid !== (queue.size() > 0) || (head_valid && head_ycgco !== (broken ? ~queue[0] : queue[0]))) begin
        errors++;
        if (errors < 10) $display("ERROR head %0d/%0d, model %0d entries", head_valid, head_ycgco, queue.size());
      end
      // A select fills a reserved entry; a pop frees the oldest filled one.
      reserve = reserved < 2 && $urandom_range(0, 2) == 0;
      select_valid = queue.size() < reserved && $urandom_range(0, 2) == 0;
      select_ycgco = 1'($urandom);
      pop = queue.size() > 0 && $urandom_range(0, 2) == 0;
      @(posedge clk);
      if (pop) begin
        void'(queue.pop_front());
        pops++;
      end
      if (select_valid) queue.push_back(select_ycgco);
      reserved = reserved + int'(reserve) - int'(pop);
    end
    if (errors == 0 && pops > 2000) $display("PASS tb_act_select_queue");
    else $display("FAIL tb_act_select_queue: %0d errors", errors);
    $finish;
  end
endmodule
