// No unknown control output after reset, from a start with every flop unknown

module fourstate_tb;
`ifndef VERILATOR
  timeunit 1ns;
  timeprecision 100fs;
`endif

  localparam int UNITS = 8;
  localparam int MAX_ERRORS = 20;

  // Design ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [43:0] res_data = '0;
  logic [18:0] res_header = '0;
  logic lvl_valid;
  logic lvl_ready = 1'b0;
  logic [63:0] lvl_data;
  logic lvl_first;
  logic lvl_last;
  logic [7:0] lvl_tag;
  logic lvl_ycgco;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [131:0] rec_data;
  logic rec_first;
  logic rec_last;
  logic [7:0] rec_tag;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  ibisbill_act dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_header  (res_header),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_first   (lvl_first),
    .lvl_last    (lvl_last),
    .lvl_tag     (lvl_tag),
    .lvl_ycgco   (lvl_ycgco),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_first   (rec_first),
    .rec_last    (rec_last),
    .rec_tag     (rec_tag),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  // clk at 1.5 GHz and pclk at 100 MHz. pclk starts at a phase taken from the
  // seed, a whole number of ps plus a half, so that no edges of the two clocks meet.
  realtime clk_half = 0.33335ns;
  realtime pclk_half = 5ns;

  function automatic int run_seed();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic realtime pclk_phase();
    return (0.5 + (run_seed() * 1234) % 9000) * 1ps;
  endfunction

  always begin
    #(clk_half);
    clk = ~clk;
  end

  // The phase comes from a plusarg, so the first delay is not a constant
  // verilator lint_off ZERODLY
  initial begin
    #(pclk_phase());
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end
  // verilator lint_on ZERODLY

  // Random numbers
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Unknown checks
  int errors = 0;
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  longint core_samples = 0;
  longint apb_samples = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("%t fourstate: %s", $realtime, what);
    end
  endfunction

  // Samples are taken at the falling edge, half a period from the rising
  // edge that changes the outputs.
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({res_ready, lvl_valid, lvl_first, lvl_last, lvl_ycgco, rec_valid, rec_first, rec_last})) begin
        report($sformatf("control output unknown: res_ready %b lvl_valid %b lvl_first %b lvl_last %b lvl_ycgco %b rec_valid %b rec_first %b rec_last %b",
                         res_ready, lvl_valid, lvl_first, lvl_last, lvl_ycgco, rec_valid, rec_first, rec_last));
      end
      if (lvl_valid === 1'b1 && $isunknown({lvl_tag, lvl_data})) begin
        report("lvl_tag or lvl_data unknown while lvl_valid is 1");
      end
      if (rec_valid === 1'b1 && $isunknown({rec_tag, rec_data})) begin
        report("rec_tag or rec_data unknown while rec_valid is 1");
      end
    end
    if (rst_n === 1'b0 && clk_cycles >= 4 && {res_ready, lvl_valid, rec_valid} !== 3'b000) begin
      report($sformatf("res_ready %b lvl_valid %b rec_valid %b from the fourth clk edge of the core reset",
                       res_ready, lvl_valid, rec_valid));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report($sformatf("apb_prdata %h while apb_pready is 1", apb_prdata));
      end
    end
    if (presetn === 1'b0 && pclk_cycles >= 4 && {apb_pready, apb_pslverr, apb_prdata} !== '0) begin
      report($sformatf("apb_pready %b apb_pslverr %b apb_prdata %h from the fourth pclk edge of the APB reset",
                       apb_pready, apb_pslverr, apb_prdata));
    end
  end

  always @(posedge clk) begin
    clk_cycles++;
  end

  always @(posedge pclk) begin
    pclk_cycles++;
  end

  // Units
  // Small units of six shapes keep both links busy within a few thousand cycles.
  int unit_wlog [UNITS] = '{0, 1, 0, 1, 2, 0, 1, 0};
  int unit_hlog [UNITS] = '{0, 1, 1, 0, 1, 0, 1, 2};
  int beats_in = 0;
  int units_in = 0;
  int beats_levels = 0;
  int units_levels = 0;
  int beats_recon = 0;
  int units_recon = 0;

  task automatic send_units();
    int beats;
    logic [31:0] low;
    logic [31:0] high;
    for (int u = 0; u < UNITS; u++) begin
      beats = 3 * (4 << unit_wlog[u]) * (4 << unit_hlog[u]) / 4;
      for (int b = 0; b < beats; b++) begin
        while (next_random() % 4 == 0) begin
          @(negedge clk);
        end
        low = next_random();
        high = next_random();
        res_valid = 1'b1;
        res_data = {high[11:0], low};
        res_header = {8'(u + 1), 6'(next_random() % 52), 1'(next_random()), 2'(unit_hlog[u]), 2'(unit_wlog[u])};

        // res_ready comes from a flop, so its value at a falling edge is the
        // one that the next rising edge sees.
        while (res_ready !== 1'b1) begin
          @(negedge clk);
        end
        @(negedge clk);
        res_valid = 1'b0;
        res_data = '0;
        beats_in++;
      end
      units_in++;
    end
  endtask

  // Both output links are stalled at random.
  always @(negedge clk) begin
    lvl_ready = next_random() % 3 != 0;
    rec_ready = next_random() % 3 != 0;
    if (lvl_valid === 1'b1 && lvl_ready) begin
      beats_levels++;
      units_levels += lvl_last === 1'b1;
    end
    if (rec_valid === 1'b1 && rec_ready) begin
      beats_recon++;
      units_recon += rec_last === 1'b1;
    end
  end

  // APB
  int apb_accesses = 0;
  int apb_errors = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    apb_accesses++;
    apb_errors += apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic program_registers();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h00C, 32'h0000_0123);
    apb_access(1'b1, 12'h010, 32'h0001_3F02);
    apb_access(1'b1, 12'h024, 32'h0403_0201);
    apb_access(1'b0, 12'h024, '0);
    apb_access(1'b1, 12'h004, 32'h0000_0001);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'h0FC, '0);
    apb_access(1'b1, 12'h034, 32'h0808_0808);
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b1, 12'h004, 32'h0000_0001);
    apb_access(1'b0, 12'h008, '0);
  endtask

  // Main
  // Both resets fall at time zero, with every flop unknown, and rise after
  // their minimum length of 4 pclk cycles, which must hold 4 rising edges of pclk.
  initial begin : main
    int cycles;
    cycles = 6000;
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 3, " ns", 12);
    state ^= 32'(run_seed()) * 32'h9E37_79B9;
    $display("fourstate: seed %0d, pclk phase %0.4f ns, both resets for 4 pclk cycles, then %0d clk cycles of traffic",
             run_seed(), pclk_phase() / 1ns, cycles);
    fork
      #(4 * 2 * pclk_half);
      begin
        repeat (4) @(posedge pclk);
        #1ps;
      end
    join
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("%t fourstate: resets released after %0d clk and %0d pclk rising edges", $realtime, clk_cycles,
             pclk_cycles);
    core_checked = 1'b1;
    apb_checked = 1'b1;
    fork
      send_units();
      program_registers();
    join_none
    repeat (cycles) begin
      @(posedge clk);
    end

    $display("fourstate: %0d clk and %0d pclk samples, %0d of %0d units in (%0d beats)", core_samples,
             apb_samples, units_in, UNITS, beats_in);
    $display("fourstate: levels %0d units (%0d beats), reconstruction %0d units (%0d beats), %0d APB accesses (%0d with pslverr)",
             units_levels, beats_levels, units_recon, beats_recon, apb_accesses, apb_errors);
    if (units_levels != UNITS || units_recon != UNITS || apb_accesses != 12) begin
      report("the traffic did not complete, so the check saw too little");
    end
    $display("fourstate: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "fourstate: %0d unknown or wrong outputs", errors);
    end
    $finish;
  end

endmodule
