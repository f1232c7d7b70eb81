// Unit testbench of the SRAM, clock-gate and synchronizer wrappers
module tb_act_wrappers;

  logic clk = 1'b0;
  always #333 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // SRAM wrappers
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [31:0] rdata_32;
  logic [33:0] rdata_34;
  logic [63:0] rdata_64;

  act_sram_256x32 u_sram_32 (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata[31:0]),
    .rdata(rdata_32)
  );

  act_sram_256x34 u_sram_34 (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata[33:0]),
    .rdata(rdata_34)
  );

  act_sram_256x64 u_sram_64 (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata_64)
  );

  logic [63:0] reference [256];
  logic [63:0] pending_word;
  logic        pending;
  logic [63:0] expected;
  bit          sram_checking = 1'b0;
  int          sram_checks = 0;

  task automatic sram_cycle(input bit enable, input bit write, input logic [7:0] address,
                            input logic [63:0] data);
    ce <= enable;
    we <= write;
    addr <= address;
    wdata <= data;
    @(posedge clk);
  endtask

  // A read returns the word before a write in the same edge, two edges
  // after its address, and must stay until the next read returns.
  always @(posedge clk) begin
    if (ce && we) begin
      reference[addr] <= wdata;
    end
    if (ce && !we) begin
      pending_word <= reference[addr];
    end
    pending <= ce & ~we;
    if (pending) begin
      expected <= pending_word;
    end
  end

  always @(negedge clk) begin
    if (sram_checking) begin
      check(rdata_32 == expected[31:0], $sformatf("256x32 read %h, expected %h", rdata_32, expected[31:0]));
      check(rdata_34 == expected[33:0], $sformatf("256x34 read %h, expected %h", rdata_34, expected[33:0]));
      check(rdata_64 == expected, $sformatf("256x64 read %h, expected %h", rdata_64, expected));
      sram_checks++;
    end
  end

  task automatic test_sram();
    for (int i = 0; i < 256; i++) begin
      sram_cycle(1'b1, 1'b1, 8'(i), {$urandom(), $urandom()});
    end
    sram_cycle(1'b1, 1'b0, 8'd0, '0);
    sram_cycle(1'b0, 1'b0, 8'd0, '0);
    sram_cycle(1'b0, 1'b0, 8'd0, '0);
    sram_checking = 1'b1;

    // back-to-back reads, writes over old words, idle cycles
    for (int i = 0; i < 256; i++) begin
      sram_cycle(1'b1, 1'b0, 8'(i), '0);
    end
    for (int i = 0; i < 4000; i++) begin
      int kind = $urandom_range(0, 9);
      sram_cycle(kind < 5, kind < 2, 8'($urandom()), {$urandom(), $urandom()});
    end

    // a write right after a read, and a read right after a write to one word
    sram_cycle(1'b1, 1'b0, 8'd17, '0);
    sram_cycle(1'b1, 1'b1, 8'd17, 64'h0123_4567_89ab_cdef);
    sram_cycle(1'b1, 1'b0, 8'd17, '0);
    sram_cycle(1'b1, 1'b1, 8'd17, 64'hfedc_ba98_7654_3210);
    sram_cycle(1'b0, 1'b0, 8'd17, '0);
    sram_cycle(1'b1, 1'b0, 8'd17, '0);
    repeat (4) sram_cycle(1'b0, 1'b0, 8'd0, '0);
    sram_checking = 1'b0;
  endtask

  // Clock gate
  logic gate_en;
  logic gate_rst;
  logic gate_scan_en;
  logic gclk;

  act_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .rst    (gate_rst),
    .scan_en(gate_scan_en),
    .gclk   (gclk)
  );

  int gated_edges = 0;
  always @(posedge gclk) gated_edges++;

  // The enable is sampled at a rising edge of clk, as a flop of the domain drives it.
  task automatic gate_cycles(input bit enable, input bit reset, input bit scan, input int cycles,
                             input int edges);
    int edges_before;
    gate_en <= enable;
    gate_rst <= reset;
    gate_scan_en <= scan;
    @(posedge clk);
    #1;
    edges_before = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    check(gated_edges - edges_before == edges,
          $sformatf("clock gate en=%0d rst=%0d scan_en=%0d gave %0d edges in %0d cycles", enable,
                    reset, scan, gated_edges - edges_before, cycles));
  endtask

  task automatic test_clock_gate();
    gate_cycles(1'b1, 1'b0, 1'b0, 10, 10);
    gate_cycles(1'b0, 1'b0, 1'b0, 10, 0);
    gate_cycles(1'b0, 1'b1, 1'b0, 10, 10);
    gate_cycles(1'b0, 1'b0, 1'b1, 10, 10);
    gate_cycles(1'b0, 1'b0, 1'b0, 7, 0);
    gate_cycles(1'b1, 1'b1, 1'b1, 5, 5);
    gate_cycles(1'b0, 1'b0, 1'b0, 3, 0);

    // one-cycle pulse of the enable gives exactly one edge
    begin
      int edges_before;
      #1;
      edges_before = gated_edges;
      gate_en <= 1'b1;
      @(posedge clk);
      gate_en <= 1'b0;
      repeat (4) @(posedge clk);
      #1;
      check(gated_edges - edges_before == 1, "clock gate one-cycle enable did not give one edge");
    end
  endtask

  // Synchronizers
  logic sync_rst;
  logic sync_d;
  logic sync_q_low;
  logic sync_q_high;

  act_sync2 #(.RESET_VALUE(1'b0)) u_sync_low (
    .clk(clk),
    .rst(sync_rst),
    .d  (sync_d),
    .q  (sync_q_low)
  );

  act_sync2 #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk(clk),
    .rst(sync_rst),
    .d  (sync_d),
    .q  (sync_q_high)
  );

  logic rst_n_pin;
  logic scan_mode;
  logic reset_out;

  act_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n_pin),
    .scan_mode(scan_mode),
    .rst      (reset_out)
  );

  task automatic test_synchronizers();
    logic history [$];

    sync_rst <= 1'b1;
    sync_d <= 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(sync_q_low == 1'b0 && sync_q_high == 1'b1, "act_sync2 reset value");

    // q follows d after exactly two edges
    sync_rst <= 1'b0;
    for (int i = 0; i < 200; i++) begin
      logic value = 1'($urandom());
      sync_d <= value;
      history.push_back(value);
      @(posedge clk);
      #1;
      if (history.size() > 2) begin
        void'(history.pop_front());
      end
      if (i >= 1) begin
        check(sync_q_low == history[0] && sync_q_high == history[0],
              $sformatf("act_sync2 output %0d %0d, expected %0d", sync_q_low, sync_q_high, history[0]));
      end
    end

    // reset assertion and release are both two edges late
    scan_mode <= 1'b0;
    rst_n_pin <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(reset_out == 1'b1, "reset synchronizer does not assert");
    @(negedge clk);
    rst_n_pin <= 1'b1;
    @(posedge clk);
    #1;
    check(reset_out == 1'b1, "reset synchronizer released after one edge");
    @(posedge clk);
    #1;
    check(reset_out == 1'b0, "reset synchronizer not released after two edges");
    @(negedge clk);
    rst_n_pin <= 1'b0;
    @(posedge clk);
    #1;
    check(reset_out == 1'b0, "reset synchronizer asserted after one edge");
    @(posedge clk);
    #1;
    check(reset_out == 1'b1, "reset synchronizer not asserted after two edges");

    // scan mode passes the pin straight through
    scan_mode <= 1'b1;
    rst_n_pin <= 1'b1;
    #5;
    check(reset_out == 1'b0, "reset synchronizer not bypassed in scan mode");
    rst_n_pin <= 1'b0;
    #5;
    check(reset_out == 1'b1, "reset synchronizer not bypassed in scan mode");
    scan_mode <= 1'b0;
    rst_n_pin <= 1'b1;
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    gate_en = 1'b0;
    gate_rst = 1'b0;
    gate_scan_en = 1'b0;
    sync_rst = 1'b1;
    sync_d = 1'b0;
    rst_n_pin = 1'b0;
    scan_mode = 1'b0;
    repeat (2) @(posedge clk);

    test_sram();
    test_clock_gate();
    test_synchronizers();

    $display("wrappers: %0d SRAM read checks", sram_checks);
    if (errors == 0) begin
      $display("PASS tb_act_wrappers");
    end else begin
      $display("FAIL tb_act_wrappers: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
