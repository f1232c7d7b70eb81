// Unit testbench of act_output_recon
module tb_act_output_recon #(
  parameter int DEPTH = 3
);

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic         rst;
  logic         scan_en;
  logic         push;
  logic [131:0] push_data;
  logic         push_first;
  logic         push_last;
  logic [7:0]   push_tag;
  logic [2:0]   buffered;
  logic         rec_valid;
  logic         rec_ready;
  logic [131:0] rec_data;
  logic         rec_first;
  logic         rec_last;
  logic [7:0]   rec_tag;
  logic         unit_sent;

  act_output_recon #(.DEPTH(DEPTH)) dut (.*);

  typedef logic [141:0] beat_t;

  int    errors = 0;
  int    sent = 0;
  int    pushed = 0;
  int    break_mode = 0;
  bit    overfill = 1'b0;
  beat_t expected [$];
  beat_t held;
  bit    was_stalled = 1'b0;
  bit    pushed_idle = 1'b0;
  bit    owed_beat = 1'b0;
  bit    last_sent = 1'b0;
  int    unit_beats = 0;
  int    unit_length = 4;

  // Head events that the directed patterns must reach
  int    full_toggles = 0;
  int    full_stalls = 0;
  int    bypass_stalls = 0;
  bit    ready_before = 1'b0;

  // Link rules, order and content
  always @(posedge clk) begin
    beat_t seen;
    beat_t want;
    if (rst) begin
      was_stalled = 1'b0;
      pushed_idle = 1'b0;
      owed_beat = 1'b0;
    end else begin
      seen = {rec_tag, rec_last, rec_first, rec_data};
      if (was_stalled && (!rec_valid || seen != held)) begin
        errors++;
        $display("ERROR: " , "beat changed or dropped while stalled");
      end
      if (pushed_idle && !rec_valid) begin
        errors++;
        $display("ERROR: " , "a beat pushed to an idle output is not on rec_ a cycle later");
      end
      if (owed_beat && !rec_valid) begin
        errors++;
        $display("ERROR: " , "a buffered beat did not follow the one taken");
      end
      if (unit_sent !== last_sent) begin
        errors++;
        $display("ERROR: " , "unit_sent %b a cycle after a last beat sent %b", unit_sent, last_sent);
      end
      if (32'(buffered) > DEPTH) begin
        errors++;
        $display("ERROR: " , "buffered %0d above %0d", buffered, DEPTH);
      end
      if (dut.full && rec_valid && rec_ready != ready_before) begin
        full_toggles++;
      end
      if (dut.full && dut.u_buffer.count == 3'(DEPTH - 2) && rec_valid && !rec_ready) begin
        full_stalls++;
      end
      if (push && rec_valid && !rec_ready && !dut.held && dut.fifo_empty) begin
        bypass_stalls++;
      end
      if (rec_valid && rec_ready) begin
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR: " , "beat on rec_ that was never pushed");
        end else begin
          want = expected.pop_front();
          if (break_mode != 0) begin
            want[0] = ~want[0];
          end
          if (seen != want) begin
            errors++;
            $display("ERROR: " , "beat %0d: %h, expected %h", sent, seen, want);
          end
        end
        sent++;
      end
      if (push) begin
        expected.push_back({push_tag, push_last, push_first, push_data});
        pushed++;
      end
      was_stalled = rec_valid && !rec_ready;
      held = seen;
      pushed_idle = push && !rec_valid;
      owed_beat = rec_valid && rec_ready && (buffered != 0 || push);
      last_sent = rec_valid && rec_ready && rec_last;
      ready_before = rec_ready;
    end
  end

  // Push against the buffer count. Inputs change just after the clock edge, so
  // the count read here is the one of the coming cycle. Beats come in units of 4 to
  // 12, first and last marked, as the sequencer sends them.
  function automatic beat_t random_beat();
    beat_t value;
    for (int k = 0; k < 142; k += 32) begin
      value[k +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void offer(input bit want);
    beat_t value;
    value = random_beat();
    push = want && (overfill || 32'(buffered) < DEPTH);
    value[132] = unit_beats == 0;
    value[133] = unit_beats == unit_length - 1;
    {push_tag, push_last, push_first, push_data} = value;
    if (push) begin
      unit_beats++;
      if (unit_beats == unit_length) begin
        unit_beats = 0;
        unit_length = $urandom_range(4, 12);
      end
    end
  endfunction

  task automatic run(input int cycles, input int push_percent, input int ready_percent);
    for (int n = 0; n < cycles; n++) begin
      offer($urandom_range(0, 99) < push_percent);
      rec_ready = $urandom_range(0, 99) < ready_percent;
      @(posedge clk);
      #1;
    end
    push = 1'b0;
    rec_ready = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
  endtask

  // Ready from a repeating pattern, with beats pushed as room allows
  task automatic run_pattern(input int cycles, input int push_percent, input logic [7:0] pattern,
                             input int length);
    for (int n = 0; n < cycles; n++) begin
      offer($urandom_range(0, 99) < push_percent);
      rec_ready = pattern[n % length];
      @(posedge clk);
      #1;
    end
    push = 1'b0;
    rec_ready = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
  endtask

  // A beat that would pass straight to the flops behind the one on rec_ meets ready
  // falling in the same cycle, after one to three beats at full rate
  task automatic bypass_stall(input int stall, input int lead);
    push = 1'b0;
    rec_ready = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
    for (int n = 0; n < lead; n++) begin
      offer(1'b1);
      rec_ready = 1'b1;
      @(posedge clk);
      #1;
    end
    offer(1'b1);
    rec_ready = 1'b0;
    @(posedge clk);
    #1;
    for (int n = 0; n < stall; n++) begin
      offer(n % 2 == 0);
      rec_ready = 1'b0;
      @(posedge clk);
      #1;
    end
    push = 1'b0;
    rec_ready = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
  endtask

  // Full rate: with beats every cycle and rec_ready high, a beat leaves every cycle
  task automatic full_rate(input int cycles);
    int moved;
    moved = 0;
    for (int n = 0; n < cycles; n++) begin
      offer(1'b1);
      rec_ready = 1'b1;
      if (n >= DEPTH + 2 && !(rec_valid && rec_ready)) begin
        errors++;
        $display("ERROR: " , "no beat left in cycle %0d of a steady stream", n);
      end
      @(posedge clk);
      #1;
    end
    push = 1'b0;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_mode = 1;
    end
    if ($test$plusargs("overfill")) begin
      overfill = 1'b1;
    end
    rst = 1'b1;
    scan_en = 1'b0;
    push = 1'b0;
    push_data = '0;
    push_first = 1'b0;
    push_last = 1'b0;
    push_tag = '0;
    rec_ready = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk);
    #1;

    // steady stream, long stalls, sparse beats, then random mixes
    full_rate(2000);
    run(2000, 100, 100);
    run(2000, 100, 20);
    run(2000, 10, 100);
    run(2000, 10, 10);
    for (int k = 0; k < 20; k++) begin
      run(1000, $urandom_range(0, 100), $urandom_range(0, 100));
    end

    // ready 1,0,1,0 and other short patterns with the head full, long stalls with
    // the FIFO full, and ready falling as a beat passes straight to the flops
    run_pattern(2000, 100, 8'b0101_0101, 2);
    run_pattern(2000, 100, 8'b0000_0100, 3);
    run_pattern(2000, 80, 8'b0011_0101, 6);
    run_pattern(2000, 100, 8'b1000_0000, 8);
    for (int k = 0; k < 40; k++) begin
      bypass_stall(k % 7, 1 + k % 3);
    end
    $display("tb_act_output_recon: ready toggled with the head full %0d times, stalled full %0d cycles, bypass beats stalled %0d",
             full_toggles, full_stalls, bypass_stalls);
    if (full_toggles < 100 || full_stalls < 100 || bypass_stalls < 40) begin
      errors++;
      $display("ERROR: " , "the directed patterns missed a head event");
    end

    // reset in mid-traffic: the buffer and the link start empty
    push = 1'b1;
    rec_ready = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b1;
    push = 1'b0;
    unit_beats = 0;
    repeat (2) @(posedge clk);
    #1;
    if (rec_valid !== 1'b0 || buffered !== 3'd0) begin
      errors++;
      $display("ERROR: " , "reset leaves rec_valid %b, buffered %0d", rec_valid, buffered);
    end
    expected.delete();
    rst = 1'b0;
    @(posedge clk);
    #1;
    run(2000, 50, 50);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: " , "%0d beats never sent", expected.size());
    end
    $display("tb_act_output_recon: %0d beats pushed, %0d sent", pushed, sent);
    if (errors == 0) begin
      $display("PASS tb_act_output_recon");
    end else begin
      $display("FAIL tb_act_output_recon: %0d errors", errors);
    end
    $finish;
  end

endmodule
