// Scan shift through every chain of the stitched netlist

module scan_shift_tb;
`ifndef VERILATOR
  timeunit 1ns;
  timeprecision 1ps;
`endif

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_CYCLES = MAX_LENGTH + 1024;
  localparam int SEARCH = 64;

  // Design ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic res_ready;
  logic lvl_valid;
  logic [63:0] lvl_data;
  logic lvl_first;
  logic lvl_last;
  logic [7:0] lvl_tag;
  logic lvl_ycgco;
  logic rec_valid;
  logic [131:0] rec_data;
  logic rec_first;
  logic rec_last;
  logic [7:0] rec_tag;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0, because every flop takes its scan input in shift.
  ibisbill_act dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .res_valid   (1'b0),
    .res_ready   (res_ready),
    .res_data    (44'd0),
    .res_header  (19'd0),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (1'b0),
    .lvl_data    (lvl_data),
    .lvl_first   (lvl_first),
    .lvl_last    (lvl_last),
    .lvl_tag     (lvl_tag),
    .lvl_ycgco   (lvl_ycgco),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b0),
    .rec_data    (rec_data),
    .rec_first   (rec_first),
    .rec_last    (rec_last),
    .rec_tag     (rec_tag),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain table
  int length [CHAINS];
  bit on_pclk [CHAINS];

  function automatic void read_chains(string path);
    int file;
    int count;
    int index;
    int size;
    string line;
    string clock_name;
    string first_name;
    string last_name;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open the chain report %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) begin
        continue;
      end
      count = $sscanf(line, "chain %d %s %d %s %s", index, clock_name, size, first_name, last_name);
      if (count != 5 || index < 0 || index >= CHAINS || size < 1 || size > MAX_LENGTH) begin
        $fatal(1, "scan_shift: unparsed line in %s: %s", path, line);
      end
      if (clock_name != "clk" && clock_name != "pclk") begin
        $fatal(1, "scan_shift: chain %0d names an unknown clock %s", index, clock_name);
      end
      if (seen[index]) begin
        $fatal(1, "scan_shift: chain %0d is listed twice", index);
      end
      seen[index] = 1'b1;
      length[index] = size;
      on_pclk[index] = clock_name == "pclk";
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "scan_shift: chain %0d is missing from %s", c, path);
      end
    end
  endfunction

  // Patterns
  // Every chain gets its own random stream, so that two swapped chains are caught.
  bit sent [CHAINS][MAX_CYCLES];
  logic seen_out [CHAINS][MAX_CYCLES];

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void make_patterns(int seed);
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0001) ^ (32'(c + 1) * 32'h2545_F491);
      for (int k = 0; k < MAX_CYCLES; k++) begin
        sent[c][k] = next_random(state) >> 31 != 0;
      end
    end
  endfunction

  // Clocks
  // Both run at 100 MHz, pclk a fraction of a period behind clk, unless one is stopped.
  realtime period = 10ns;
  realtime pclk_delay = 3ns;
  bit clk_run = 1'b0;
  bit pclk_run = 1'b0;

  always begin
    #(period / 2);
    clk = clk_run ? ~clk : 1'b0;
  end

  initial begin
    #(pclk_delay);
    forever begin
      #(period / 2);
      pclk = pclk_run ? ~pclk : 1'b0;
    end
  end

  // Shift of one clock's chains
  // Each bit is driven after a falling edge and the output is sampled at the
  // next falling edge, half a period away from the rising edge that shifts.
  int cycles;

  task automatic shift_domain(bit pclk_domain);
    for (int k = 0; k < cycles; k++) begin
      if (pclk_domain) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pclk[c] == pclk_domain) begin
          if (k > 0) begin
            seen_out[c][k - 1] = scan_out[c];
          end
          scan_in[c] = sent[c][k];
        end
      end
    end
    if (pclk_domain) begin
      @(negedge pclk);
    end else begin
      @(negedge clk);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (on_pclk[c] == pclk_domain) begin
        seen_out[c][cycles - 1] = scan_out[c];
      end
    end
  endtask

  // Check
  // seen_out[c][k] holds scan_out after the rising edge that took bit k, so a
  // chain of length L shows bit k - L + 1 there, inverted once for each flop.
  function automatic int mismatches(int c, int size, bit invert);
    int count = 0;
    for (int k = size - 1; k < cycles; k++) begin
      if (seen_out[c][k] !== (sent[c][k - size + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed = 0;

  function automatic void check_chains(string phase);
    int compared;
    int wrong;
    bit invert;
    string found;
    for (int c = 0; c < CHAINS; c++) begin
      invert = length[c][0];
      compared = cycles - length[c] + 1;
      wrong = mismatches(c, length[c], invert);
      if (wrong == 0 && compared >= SEARCH) begin
        $display("chain %2d %s length %4d inversion %0d phase %s bits %4d PASS", c,
                 on_pclk[c] ? "pclk" : "clk ", length[c], invert, phase, compared);
      end else begin
        found = "no length near it matches";
        for (int size = length[c] - SEARCH; size <= length[c] + SEARCH; size++) begin
          if (size >= 1 && size < cycles - SEARCH) begin
            for (int i = 0; i < 2; i++) begin
              if (mismatches(c, size, i[0]) == 0) begin
                found = $sformatf("the pattern leaves after %0d shifts with inversion %0d", size, i);
              end
            end
          end
        end
        $display("chain %2d %s length %4d inversion %0d phase %s bits %4d FAIL %0d wrong, %s", c,
                 on_pclk[c] ? "pclk" : "clk ", length[c], invert, phase, compared, wrong, found);
        failed++;
      end
    end
  endfunction

  // Main
  // Phase "both" shifts with both clocks running, as the tester does. Phase
  // "alone" shifts each domain with the other clock stopped, which fails a
  // chain that holds a flop of the other domain.
  initial begin : main
    string path;
    int seed;
    int tail;
    int longest;
    bit alone;
    seed = 1;
    tail = 256;
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=REPORT given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tail=%d", tail));
    alone = !$test$plusargs("no_alone");

    // The reset pins are held high in shift. With +resets_low they are held
    // low instead, which must not change the shift, because every flop takes
    // its scan input while scan_en is 1.
    if ($test$plusargs("resets_low")) begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    read_chains(path);
    make_patterns(seed);
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = longest + tail;
    if (tail <= SEARCH || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: a tail of %0d bits must exceed %0d, and %0d cycles must not exceed %0d", tail, SEARCH,
             cycles, MAX_CYCLES);
    end
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles a phase, seed %0d, rst_n %b, presetn %b", CHAINS,
             longest, cycles, seed, rst_n, presetn);

    clk_run = 1'b1;
    pclk_run = 1'b1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    check_chains("both");

    if (alone) begin
      pclk_run = 1'b0;
      shift_domain(1'b0);
      clk_run = 1'b0;
      pclk_run = 1'b1;
      shift_domain(1'b1);
      pclk_run = 1'b0;
      check_chains("alone");
    end

    $display("scan_shift: %0d passed, %0d failed", (alone ? 2 : 1) * CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_shift: %0d chain checks failed", failed);
    end
    $finish;
  end

endmodule
