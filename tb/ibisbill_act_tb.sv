// Self-checking top-level testbench of ibisbill_act

// Clock periods and reset lengths come from plusargs, so the delays are not constants
// verilator lint_off ZERODLY
module ibisbill_act_tb;
`ifndef VERILATOR
  // Verilator takes the time unit from its command line, where a unit here would leave the
  // design's modules without one. Other simulators take it from here.
  timeunit 1ns;
  timeprecision 1ps;
`endif
  import act_bench_pkg::*;

  localparam int RING = 16;
  localparam int CANDIDATES = 4;
  localparam int VERSIONS = 256;
  localparam int MAX_UNITS = 1024;
  localparam int LANES = act_core_pkg::LANES;
  localparam longint TURNAROUND = 128;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_ERRORS = 20;

  // Run lengths and watchdogs count in unit periods, the cycles of one 32x32 unit in steady state
  localparam longint UNIT_PERIOD = 6144 / LANES;
  localparam longint QUIET_LIMIT = 13 * UNIT_PERIOD;

  // Reset entry: the two-flop synchronizer, the output flop and the clock gate's extra cycle
  localparam longint CORE_RESET_ENTRY = 4;
  localparam longint APB_RESET_ENTRY = 3;

  // With scan_mode at 1 the pins drive the internal resets, so the outputs follow at the first
  // edge, or at the second when the pin changes in the same step as an edge
  localparam longint BYPASS_RESET_ENTRY = 2;

  // Link and version bookkeeping codes
  localparam int LINK_LEVELS = 0;
  localparam int LINK_RECON = 1;

  // Ready patterns of an output link: random at ready_percent, 1,0,1,0 by cycle, or low in
  // the first cycle of every beat, so that each beat waits exactly one cycle
  localparam int READY_RANDOM = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_LOW_FIRST = 2;
  localparam int V_SURE = 0;
  localparam int V_MAYBE = 1;
  localparam int V_GONE = 2;
  localparam int V_FLIGHT = 3;
  localparam int PEND_NO = 0;
  localparam int PEND_YES = 1;
  localparam int PEND_MAYBE = 2;
  localparam int ACCESS_NORMAL = 0;
  localparam int ACCESS_ERROR = 1;
  localparam int ACCESS_CUT = 2;
  localparam int ACCESS_AFTER = 3;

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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.6667;
  realtime clk_half = 0.33335ns;
  realtime pclk_half = 5.007ns;
  realtime pclk_period = 10.014ns;
  longint max_cycles = 200000;

  // Random streams, one a process
  longint unsigned rng_main = 1;
  longint unsigned rng_drive = 1;
  longint unsigned rng_levels = 1;
  longint unsigned rng_recon = 1;
  longint unsigned rng_apb = 1;

  // Time and state
  longint cycle = 0;
  longint pcycle = 0;
  bit judge = 1'b0;
  bit engine_on = 1'b0;
  int error_count = 0;
  longint last_progress = 0;
  bit trace = 1'b0;

  bit core_reset = 1'b0;
  longint core_reset_entry = CORE_RESET_ENTRY;
  longint apb_reset_entry = APB_RESET_ENTRY;
  longint core_reset_cycle = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset = 1'b0;
  longint apb_reset_pcycle = 0;
  int epoch = 0;
  bit probe_in_reset = 1'b0;
  event kick_residual;
  bit residual_kicked = 1'b0;

  // Residual driver
  unit_request_t send_queue[$];
  unit_request_t drive_request;
  bit drive_active = 1'b0;
  bit drive_presented = 1'b0;
  int drive_beat = 0;
  int drive_beats = 0;
  int drive_unit = -1;
  logic [18:0] drive_header = '0;
  int drive_slot = 0;
  int pause_at_beat = -1;
  bit input_paused = 1'b0;
  bit row_busy[2] = '{1'b0, 1'b0};
  longint row_release[2] = '{0, 0};
  int next_tag = 0;

  // Units in flight
  int unit_count = 0;
  int units_finished = 0;
  int units_flushed = 0;
  int in_flight = 0;
  int order_levels[$];
  int order_recon[$];
  int beat_levels = 0;
  int beat_recon = 0;
  int unit_id[RING];
  int unit_epoch[RING];
  int unit_wlog[RING];
  int unit_hlog[RING];
  int unit_row[RING];
  logic [7:0] unit_tag[RING];
  int unit_candidates[RING];
  unit_request_t unit_request[RING];
  longint unit_accept[RING];
  int unit_res[RING][3][32][32];
  bit unit_compute[RING][CANDIDATES];
  int unit_version[RING][CANDIDATES];
  logic [CANDIDATES-1:0] unit_mask_levels[RING];
  logic [CANDIDATES-1:0] unit_mask_recon[RING];
  bit unit_reported_levels[RING];
  bit unit_reported_recon[RING];
  bit unit_input_done[RING];
  bit unit_output_seen[RING];
  bit unit_done_levels[RING];
  bit unit_done_recon[RING];
  longint unit_cycle_levels[RING];
  longint unit_cycle_recon[RING];
  bit expect_ycgco[RING][CANDIDATES];
  int expect_level_max[RING][CANDIDATES];
  bit expect_r3[RING][CANDIDATES];
  logic [63:0] expect_levels[RING][CANDIDATES][768];
  logic [131:0] expect_recon[RING][CANDIDATES][256];
  int version_floor = 0;

  // Per-unit record for figures and coverage
  longint record_first[MAX_UNITS];
  longint record_done[MAX_UNITS];
  longint record_recon_done[MAX_UNITS];
  bit record_ycgco[MAX_UNITS];
  int wrapped_units = 0;
  int r3_units = 0;
  int ycgco_units = 0;
  int rgb_units = 0;
  int ambiguous_units = 0;
  int entered_levels_stalled = 0;
  int small_behind_large = 0;
  int long_holds_with_follower[2] = '{0, 0};
  bit qp_edge_seen[2][3];

  // Output link control
  int ready_percent[2] = '{100, 100};
  int ready_pattern[2] = '{READY_RANDOM, READY_RANDOM};
  longint force_low_until[2] = '{0, 0};
  int links_done[2] = '{0, 0};
  int hold_unit[2][$];
  int hold_beat[2][$];
  longint hold_length[2][$];
  bit stalled_last[2] = '{1'b0, 1'b0};
  logic [63:0] stall_levels_data = '0;
  logic [12:0] stall_levels_side = '0;
  logic [131:0] stall_recon_data = '0;
  logic [9:0] stall_recon_side = '0;

  // Register model: staged values and committed versions
  logic [31:0] staged_lambda;
  logic [31:0] staged_qpoff_rgb;
  logic [31:0] staged_qpoff_ycgco;
  logic [31:0] staged_rate0[4];
  logic [31:0] staged_rate1[4];
  int version_count = 1;
  int version_state[VERSIONS];
  int version_bank[VERSIONS];
  longint version_tmin[VERSIONS];
  longint version_tmax[VERSIONS];
  logic [31:0] version_lambda[VERSIONS];
  logic [31:0] version_qpoff_rgb[VERSIONS];
  logic [31:0] version_qpoff_ycgco[VERSIONS];
  logic [31:0] version_rate0[VERSIONS][4];
  logic [31:0] version_rate1[VERSIONS][4];
  bit staged_uncertain = 1'b0;
  logic [11:0] uncertain_addr = '0;
  logic [31:0] uncertain_old = '0;
  logic [31:0] uncertain_new = '0;
  bit request_valid = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  bit request_chain = 1'b0;
  bit request_immediate = 1'b0;
  int responses_done = 0;
  bit server_busy = 1'b0;
  int access_classes[4] = '{0, 0, 0, 0};
  bit response_slverr = 1'b0;
  logic [31:0] response_rdata = '0;
  int apb_accesses = 0;
  int apb_errors_seen = 0;
  int commits_made = 0;
  bit flight_open = 1'b0;
  int flight_version = 0;
  int flight_epoch = 0;
  int pending_confirmed = 0;

  // Reporting

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (units_finished + units_flushed != unit_count)
      fail($sformatf("%0d units entered, %0d checked, %0d discarded by resets", unit_count, units_finished, units_flushed));
    $display("units checked %0d (RGB %0d, YCgCo-R %0d, settings race %0d), discarded %0d, APB accesses %0d (PSLVERR %0d), commits %0d",
             units_finished, rgb_units, ycgco_units, ambiguous_units, units_flushed, apb_accesses, apb_errors_seen,
             commits_made);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // Clocks and counters

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  task automatic run_clocks(realtime pclk_phase);
    fork
      forever begin
        #(clk_half);
        clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          #(pclk_half);
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // Register model

  function automatic logic [31:0] byte_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                             logic [31:0] mask);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i]) value[8 * i +: 8] = data[8 * i +: 8];
    return value & mask;
  endfunction

  function automatic void reset_register_model();
    staged_lambda = LAMBDA_RESET;
    staged_qpoff_rgb = '0;
    staged_qpoff_ycgco = QPOFF_YCGCO_RESET;
    for (int i = 0; i < 4; i++) begin
      staged_rate0[i] = default_rate_word(i);
      staged_rate1[i] = default_rate_word(i);
    end
    version_count = 1;
    version_state[0] = V_SURE;
    version_bank[0] = 0;
    version_tmin[0] = -1;
    version_tmax[0] = -1;
    version_lambda[0] = staged_lambda;
    version_qpoff_rgb[0] = staged_qpoff_rgb;
    version_qpoff_ycgco[0] = staged_qpoff_ycgco;
    for (int i = 0; i < 4; i++) begin
      version_rate0[0][i] = staged_rate0[i];
      version_rate1[0][i] = staged_rate1[i];
    end
    version_floor = 0;
    staged_uncertain = 1'b0;
  endfunction

  function automatic logic staged_mapped(logic [11:0] addr);
    return addr == REG_LAMBDA || addr == REG_QPOFF_RGB || addr == REG_QPOFF_YCGCO ||
           (addr >= REG_RATE0 && addr <= REG_RATE1 + 12'hC);
  endfunction

  function automatic logic [31:0] staged_value(logic [11:0] addr);
    case (addr)
      REG_LAMBDA: return staged_lambda;
      REG_QPOFF_RGB: return staged_qpoff_rgb;
      REG_QPOFF_YCGCO: return staged_qpoff_ycgco;
      default: return addr < REG_RATE1 ? staged_rate0[addr[3:2]] : staged_rate1[addr[3:2]];
    endcase
  endfunction

  function automatic logic [31:0] staged_mask(logic [11:0] addr);
    case (addr)
      REG_LAMBDA: return LAMBDA_MASK;
      REG_QPOFF_RGB, REG_QPOFF_YCGCO: return QPOFF_MASK;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void set_staged(logic [11:0] addr, logic [31:0] value);
    case (addr)
      REG_LAMBDA: staged_lambda = value;
      REG_QPOFF_RGB: staged_qpoff_rgb = value;
      REG_QPOFF_YCGCO: staged_qpoff_ycgco = value;
      default: if (addr < REG_RATE1) staged_rate0[addr[3:2]] = value;
               else staged_rate1[addr[3:2]] = value;
    endcase
  endfunction

  function automatic int newest_version();
    for (int k = version_count - 1; k > 0; k--)
      if (version_state[k] == V_SURE || version_state[k] == V_MAYBE) return k;
    return 0;
  endfunction

  // A unit of the epoch that may still hold the bank of version k: it may use a version before k
  // of the same bank and has sent nothing yet, so its rate sum may be incomplete.
  function automatic bit holder_possible(int k);
    int slot;
    foreach (order_recon[i]) begin
      slot = order_recon[i] % RING;
      if (!unit_output_seen[slot])
        for (int c = 0; c < unit_candidates[slot]; c++)
          if (unit_version[slot][c] < k && version_bank[unit_version[slot][c]] == version_bank[k]) return 1'b1;
    end
    foreach (order_levels[i]) begin
      slot = order_levels[i] % RING;
      if (!unit_output_seen[slot])
        for (int c = 0; c < unit_candidates[slot]; c++)
          if (unit_version[slot][c] < k && version_bank[unit_version[slot][c]] == version_bank[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A unit that surely uses the bank of version k and whose input is incomplete holds that bank.
  function automatic bit holder_certain(int k);
    int slot;
    bit all_same;
    foreach (order_recon[i]) begin
      slot = order_recon[i] % RING;
      if (!unit_input_done[slot]) begin
        all_same = 1'b1;
        for (int c = 0; c < unit_candidates[slot]; c++)
          if (unit_version[slot][c] >= k || version_bank[unit_version[slot][c]] != version_bank[k]
              || version_state[unit_version[slot][c]] != V_SURE) all_same = 1'b0;
        if (all_same) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pending_state();
    int k;
    k = newest_version();
    if (version_tmax[k] != NEVER) return PEND_NO;
    if (version_state[k] == V_SURE && holder_certain(k)) return PEND_YES;
    return PEND_MAYBE;
  endfunction

  function automatic int new_version(int state, longint tmin);
    int k;
    int previous;
    previous = newest_version();
    k = version_count;
    if (k >= VERSIONS) begin
      fail("bench: too many commits in one run");
      return -1;
    end
    version_count++;
    version_state[k] = state;
    version_bank[k] = 1 - version_bank[previous];
    version_tmin[k] = tmin;
    version_tmax[k] = NEVER;
    version_lambda[k] = staged_lambda;
    version_qpoff_rgb[k] = staged_qpoff_rgb;
    version_qpoff_ycgco[k] = staged_qpoff_ycgco;
    for (int i = 0; i < 4; i++) begin
      version_rate0[k][i] = staged_rate0[i];
      version_rate1[k][i] = staged_rate1[i];
    end
    return k;
  endfunction

  // A commit may execute at any time between the setup phase of its write and PREADY, so its
  // settings are offered to the units that enter while the write is in flight. The entry is
  // opened when the access starts and is confirmed or dropped when it ends.
  function automatic void open_commit();
    int k;
    k = new_version(V_FLIGHT, cycle - 1);
    if (k < 0) return;
    flight_open = 1'b1;
    flight_version = k;
    flight_epoch = epoch;
  endfunction

  function automatic void close_commit();
    if (flight_open && flight_epoch == epoch) version_state[flight_version] = V_GONE;
    flight_open = 1'b0;
  endfunction

  function automatic void add_version(longint setup_cycle, bit sure);
    int k;
    if (flight_open && flight_epoch == epoch) begin
      k = flight_version;
      version_state[k] = sure ? V_SURE : V_MAYBE;
      version_tmin[k] = setup_cycle - 1;
      flight_open = 1'b0;
    end else begin
      flight_open = 1'b0;
      k = new_version(sure ? V_SURE : V_MAYBE, setup_cycle - 1);
      if (k < 0) return;
    end
    commits_made++;
    add_late_candidate(k);
    if (trace) $display("trace %0d: commit %0d requested at %0d, lambda %h qpoff %h %h", cycle, k, setup_cycle,
                        staged_lambda, staged_qpoff_rgb, staged_qpoff_ycgco);
  endfunction

  function automatic void learn_pending(bit pending, longint setup_cycle, longint done_cycle);
    int k;
    k = newest_version();
    if (version_tmax[k] != NEVER) return;
    if (pending) begin
      if (version_tmin[k] < setup_cycle) version_tmin[k] = setup_cycle;
    end else begin
      version_tmax[k] = done_cycle + 1;
    end
    if (trace) $display("trace %0d: commit %0d %s, window %0d to %0d", cycle, k, pending ? "pending" : "done",
                        version_tmin[k], version_tmax[k]);
  endfunction

  // Scoreboard

  function automatic void flush_units();
    bit mark[RING];
    foreach (mark[i]) mark[i] = 1'b0;
    foreach (order_levels[i]) mark[order_levels[i] % RING] = 1'b1;
    foreach (order_recon[i]) mark[order_recon[i] % RING] = 1'b1;
    foreach (mark[i])
      if (mark[i]) begin
        units_flushed++;
        in_flight--;
      end
    order_levels.delete();
    order_recon.delete();
    beat_levels = 0;
    beat_recon = 0;
    row_busy[0] = 1'b0;
    row_busy[1] = 1'b0;
    row_release[0] = 0;
    row_release[1] = 0;
    stalled_last[0] = 1'b0;
    stalled_last[1] = 1'b0;
  endfunction

  function automatic logic [18:0] pack_header(int wlog, int hlog, bit dst, int qp, int tag);
    logic [18:0] header;
    header[1:0] = 2'(wlog);
    header[3:2] = 2'(hlog);
    header[4] = dst;
    header[10:5] = 6'(qp);
    header[18:11] = 8'(tag);
    return header;
  endfunction

  function automatic void expect_unit(int slot, int c, int k);
    int qpoff_rgb[3];
    int qpoff_ycgco[3];
    int table0[16];
    int table1[16];
    bit ycgco;
    int levels[3][32][32];
    int recon[3][32][32];
    longint dist_rgb;
    longint dist_ycgco;
    int rate_rgb;
    int rate_ycgco;
    longint cost_rgb;
    longint cost_ycgco;
    int level_full_max;
    int width;
    int height;
    int beat;
    int co;
    int t;
    int cg;
    int y;
    for (int i = 0; i < 3; i++) begin
      qpoff_rgb[i] = sign6(version_qpoff_rgb[k][8 * i +: 6]);
      qpoff_ycgco[i] = sign6(version_qpoff_ycgco[k][8 * i +: 6]);
    end
    for (int e = 0; e < 16; e++) begin
      table0[e] = int'(version_rate0[k][e / 4][8 * (e % 4) +: 8]);
      table1[e] = int'(version_rate1[k][e / 4][8 * (e % 4) +: 8]);
    end
    act_model_pkg::code_unit(unit_request[slot].wlog, unit_request[slot].hlog, unit_request[slot].dst, unit_request[slot].qp,
                             int'(version_lambda[k][15:0]), qpoff_rgb, qpoff_ycgco, table0, table1, unit_res[slot],
                             ycgco, levels, recon, dist_rgb, dist_ycgco, rate_rgb, rate_ycgco, cost_rgb,
                             cost_ycgco, level_full_max);
    width = 4 << unit_request[slot].wlog;
    height = 4 << unit_request[slot].hlog;
    expect_ycgco[slot][c] = ycgco;
    expect_level_max[slot][c] = level_full_max;
    beat = 0;
    for (int comp = 0; comp < 3; comp++)
      for (int u = 0; u < width; u++)
        for (int j = 0; j < height / 4; j++) begin
          for (int i = 0; i < 4; i++) expect_levels[slot][c][beat][16 * i +: 16] = 16'(levels[comp][u][4 * j + i]);
          beat++;
        end
    beat = 0;
    expect_r3[slot][c] = 1'b0;
    for (int row = 0; row < height; row++)
      for (int k4 = 0; k4 < width / 4; k4++) begin
        for (int i = 0; i < 4; i++) begin
          expect_recon[slot][c][beat][33 * i +: 33] = {11'(recon[2][row][4 * k4 + i]), 11'(recon[1][row][4 * k4 + i]),
                                                       11'(recon[0][row][4 * k4 + i])};
          co = recon[2][row][4 * k4 + i] - recon[1][row][4 * k4 + i];
          t = recon[1][row][4 * k4 + i] + (co >>> 1);
          cg = recon[0][row][4 * k4 + i] - t;
          y = t + (cg >>> 1);
          if (ycgco && (co > 1023 || co < -1024 || cg > 1023 || cg < -1024 || y > 1023 || y < -1024))
            expect_r3[slot][c] = 1'b1;
        end
        beat++;
      end
  endfunction

  // Expected outputs are computed at the next falling edge, which keeps one call of the model
  function automatic void compute_expectations();
    int slot;
    foreach (order_recon[i]) begin
      slot = order_recon[i] % RING;
      for (int c = 0; c < unit_candidates[slot]; c++)
        if (unit_compute[slot][c]) begin
          expect_unit(slot, c, unit_version[slot][c]);
          unit_compute[slot][c] = 1'b0;
        end
    end
  endfunction

  // A commit becomes known when its write completes, after units may have entered with it
  function automatic void add_late_candidate(int k);
    int slot;
    int c;
    foreach (order_recon[i]) begin
      slot = order_recon[i] % RING;
      if (unit_accept[slot] > version_tmin[k] && unit_version[slot][unit_candidates[slot] - 1] < k) begin
        c = unit_candidates[slot];
        if (c == CANDIDATES || unit_output_seen[slot]) fail("bench: a commit became known too late for a unit");
        else begin
          unit_version[slot][c] = k;
          unit_candidates[slot]++;
          unit_compute[slot][c] = 1'b1;
          unit_mask_levels[slot][c] = 1'b1;
          unit_mask_recon[slot][c] = 1'b1;
          if (trace) $display("trace %0d: unit %0d may also have taken settings %0d", cycle, unit_id[slot], k);
        end
      end
    end
  endfunction

  function automatic void register_unit(longint accept_cycle);
    int id;
    int slot;
    int first;
    id = unit_count;
    slot = id % RING;
    if (in_flight >= RING) begin
      fail("bench: more units in flight than the scoreboard holds");
      return;
    end
    unit_count++;
    in_flight++;
    drive_unit = id;
    unit_id[slot] = id;
    unit_epoch[slot] = epoch;
    unit_request[slot] = drive_request;
    unit_accept[slot] = accept_cycle;
    unit_wlog[slot] = drive_request.wlog;
    unit_hlog[slot] = drive_request.hlog;
    unit_row[slot] = drive_request.loop ? drive_request.row : -1;
    unit_tag[slot] = drive_header[18:11];
    unit_input_done[slot] = 1'b0;
    unit_output_seen[slot] = 1'b0;
    unit_done_levels[slot] = 1'b0;
    unit_done_recon[slot] = 1'b0;
    unit_reported_levels[slot] = 1'b0;
    unit_reported_recon[slot] = 1'b0;

    // Settings the unit may have taken at its first beat. The time of a commit is known only to
    // within its APB access, so a unit that enters meanwhile has two candidates, and both of its
    // links must then match one and the same candidate.
    first = 0;
    for (int k = 0; k < version_count; k++)
      if (version_state[k] == V_SURE && version_tmax[k] < accept_cycle) first = k;
    unit_candidates[slot] = 0;
    for (int k = first; k < version_count; k++)
      if (k == first || (version_state[k] != V_GONE && version_tmin[k] < accept_cycle)) begin
        if (unit_candidates[slot] == CANDIDATES) fail("bench: more settings candidates than the scoreboard holds");
        else begin
          unit_version[slot][unit_candidates[slot]] = k;
          unit_candidates[slot]++;
        end
      end
    unit_mask_levels[slot] = '0;
    for (int c = 0; c < unit_candidates[slot]; c++) begin
      unit_compute[slot][c] = 1'b1;
      unit_mask_levels[slot][c] = 1'b1;
    end
    unit_mask_recon[slot] = unit_mask_levels[slot];
    if (trace)
      for (int c = 0; c < unit_candidates[slot]; c++)
        $display("trace %0d: unit %0d (%0dx%0d) entered at %0d, candidate settings %0d lambda %h", cycle, id,
                 4 << drive_request.wlog, 4 << drive_request.hlog, accept_cycle, unit_version[slot][c],
                 version_lambda[unit_version[slot][c]]);
    if (id < MAX_UNITS) begin
      record_first[id] = accept_cycle;
    end

    // Stimulus coverage: units that enter behind a stalled output or behind a 32x32 unit still being sent
    if (order_levels.size() > 0 && cycle < force_low_until[LINK_LEVELS]) entered_levels_stalled++;
    if (drive_request.wlog + drive_request.hlog < 6)
      foreach (order_recon[i])
        if (unit_wlog[order_recon[i] % RING] == 3 && unit_hlog[order_recon[i] % RING] == 3) begin
          small_behind_large++;
          break;
        end
    order_levels.push_back(id);
    order_recon.push_back(id);
  endfunction

  // Components of the chosen color space coded at QP 62, just below the clamp, with a nonzero level
  function automatic void note_qp_edge(int slot, int c);
    int k;
    int space;
    int beats;
    logic [31:0] offsets;
    bit nonzero;
    k = unit_version[slot][c];
    space = expect_ycgco[slot][c] ? 1 : 0;
    offsets = space == 1 ? version_qpoff_ycgco[k] : version_qpoff_rgb[k];
    beats = (4 << unit_wlog[slot]) * (4 << unit_hlog[slot]) / 4;
    for (int comp = 0; comp < 3; comp++)
      if (unit_request[slot].qp + sign6(offsets[8 * comp +: 6]) == 62) begin
        nonzero = 1'b0;
        for (int beat = comp * beats; beat < (comp + 1) * beats; beat++)
          if (expect_levels[slot][c][beat] != '0) nonzero = 1'b1;
        if (nonzero) qp_edge_seen[space][comp] = 1'b1;
      end
  endfunction

  function automatic void finish_unit(int slot);
    logic [CANDIDATES-1:0] common;
    int id;
    int chosen;
    id = unit_id[slot];
    common = unit_mask_levels[slot] & unit_mask_recon[slot];
    for (int c = 0; c < unit_candidates[slot]; c++)
      if (version_state[unit_version[slot][c]] == V_GONE) common[c] = 1'b0;
    chosen = -1;
    for (int c = unit_candidates[slot] - 1; c >= 0; c--)
      if (common[c] && unit_version[slot][c] >= version_floor) chosen = c;
    if (unit_mask_levels[slot] != 0 && unit_mask_recon[slot] != 0) begin
      if (common == 0)
        fail($sformatf("unit %0d: levels and reconstruction match different settings", id));
      else if (chosen < 0)
        fail($sformatf("unit %0d: took settings older than an earlier unit", id));
    end
    if (chosen >= 0) begin
      version_floor = unit_version[slot][chosen];
      note_qp_edge(slot, chosen);
      if (expect_level_max[slot][chosen] > 32767) wrapped_units++;
      if (expect_r3[slot][chosen]) r3_units++;
      if (expect_ycgco[slot][chosen]) ycgco_units++;
      else rgb_units++;
      if (unit_candidates[slot] > 1) ambiguous_units++;
    end
    if (id < MAX_UNITS) begin
      record_done[id] = unit_cycle_levels[slot] > unit_cycle_recon[slot] ? unit_cycle_levels[slot] : unit_cycle_recon[slot];
      record_recon_done[id] = unit_cycle_recon[slot];
      record_ycgco[id] = chosen >= 0 ? expect_ycgco[slot][chosen] : 1'b0;
    end
    units_finished++;
    in_flight--;
  endfunction

  function automatic string lane_report_levels(int slot, int c, int beat, logic [63:0] data);
    int width;
    int height;
    int comp;
    int u;
    int j;
    string text;
    width = 4 << unit_wlog[slot];
    height = 4 << unit_hlog[slot];
    comp = beat / (width * height / 4);
    u = (beat % (width * height / 4)) / (height / 4);
    j = beat % (height / 4);
    text = $sformatf("component %0d u %0d v %0d..%0d:", comp, u, 4 * j, 4 * j + 3);
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" %0d/%0d", $signed(data[16 * i +: 16]), $signed(expect_levels[slot][c][beat][16 * i +: 16]))};
    return text;
  endfunction

  function automatic string lane_report_recon(int slot, int c, int beat, logic [131:0] data);
    int width;
    int row;
    int x;
    string text;
    width = 4 << unit_wlog[slot];
    row = beat / (width / 4);
    x = 4 * (beat % (width / 4));
    text = $sformatf("row %0d x %0d..%0d (G,B,R got/expected):", row, x, x + 3);
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" (%0d,%0d,%0d)/(%0d,%0d,%0d)", $signed(data[33 * i +: 11]), $signed(data[33 * i + 11 +: 11]),
                              $signed(data[33 * i + 22 +: 11]), $signed(expect_recon[slot][c][beat][33 * i +: 11]),
                              $signed(expect_recon[slot][c][beat][33 * i + 11 +: 11]),
                              $signed(expect_recon[slot][c][beat][33 * i + 22 +: 11]))};
    return text;
  endfunction

  function automatic void check_levels_beat(longint at_cycle);
    int id;
    int slot;
    int beats;
    logic [CANDIDATES-1:0] mask;
    if (order_levels.size() == 0) begin
      fail("levels beat with no unit expected");
      return;
    end
    id = order_levels[0];
    slot = id % RING;
    beats = 3 * (4 << unit_wlog[slot]) * (4 << unit_hlog[slot]) / 4;
    unit_output_seen[slot] = 1'b1;
    if (lvl_first !== (beat_levels == 0) || lvl_last !== (beat_levels == beats - 1))
      fail($sformatf("unit %0d levels beat %0d of %0d: first %b last %b", id, beat_levels, beats, lvl_first, lvl_last));
    if (lvl_tag !== unit_tag[slot])
      fail($sformatf("unit %0d levels beat %0d: tag %h, expected %h", id, beat_levels, lvl_tag, unit_tag[slot]));
    mask = unit_mask_levels[slot];
    for (int c = 0; c < unit_candidates[slot]; c++)
      if (mask[c] && (lvl_data !== expect_levels[slot][c][beat_levels] || lvl_ycgco !== expect_ycgco[slot][c])) mask[c] = 1'b0;
    if (mask == 0 && !unit_reported_levels[slot]) begin
      unit_reported_levels[slot] = 1'b1;
      fail($sformatf("unit %0d (%0dx%0d) levels beat %0d: ycgco %b expected %b, %s", id, 4 << unit_wlog[slot],
                     4 << unit_hlog[slot], beat_levels, lvl_ycgco, expect_ycgco[slot][0],
                     lane_report_levels(slot, 0, beat_levels, lvl_data)));
    end
    unit_mask_levels[slot] = mask;
    beat_levels++;
    last_progress = at_cycle;
    if (beat_levels == beats) begin
      void'(order_levels.pop_front());
      beat_levels = 0;
      links_done[LINK_LEVELS]++;
      unit_done_levels[slot] = 1'b1;
      unit_cycle_levels[slot] = at_cycle;
      if (unit_done_recon[slot]) finish_unit(slot);
    end
  endfunction

  function automatic void check_recon_beat(longint at_cycle);
    int id;
    int slot;
    int beats;
    logic [CANDIDATES-1:0] mask;
    if (order_recon.size() == 0) begin
      fail("reconstruction beat with no unit expected");
      return;
    end
    id = order_recon[0];
    slot = id % RING;
    beats = (4 << unit_wlog[slot]) * (4 << unit_hlog[slot]) / 4;
    unit_output_seen[slot] = 1'b1;
    if (rec_first !== (beat_recon == 0) || rec_last !== (beat_recon == beats - 1))
      fail($sformatf("unit %0d reconstruction beat %0d of %0d: first %b last %b", id, beat_recon, beats, rec_first, rec_last));
    if (rec_tag !== unit_tag[slot])
      fail($sformatf("unit %0d reconstruction beat %0d: tag %h, expected %h", id, beat_recon, rec_tag, unit_tag[slot]));
    mask = unit_mask_recon[slot];
    for (int c = 0; c < unit_candidates[slot]; c++)
      if (mask[c] && rec_data !== expect_recon[slot][c][beat_recon]) mask[c] = 1'b0;
    if (mask == 0 && !unit_reported_recon[slot]) begin
      unit_reported_recon[slot] = 1'b1;
      fail($sformatf("unit %0d (%0dx%0d, %s) reconstruction beat %0d: %s", id, 4 << unit_wlog[slot], 4 << unit_hlog[slot],
                     expect_ycgco[slot][0] ? "YCgCo-R" : "RGB", beat_recon, lane_report_recon(slot, 0, beat_recon, rec_data)));
    end
    unit_mask_recon[slot] = mask;
    beat_recon++;
    last_progress = at_cycle;
    if (beat_recon == beats) begin
      void'(order_recon.pop_front());
      beat_recon = 0;
      links_done[LINK_RECON]++;
      unit_done_recon[slot] = 1'b1;
      unit_cycle_recon[slot] = at_cycle;
      if (unit_row[slot] >= 0) begin
        row_busy[unit_row[slot]] = 1'b0;
        row_release[unit_row[slot]] = at_cycle + TURNAROUND;
      end
      if (unit_done_levels[slot]) finish_unit(slot);
    end
  endfunction

  // Output links: ready, stability, reset and beat checks
  // Inputs change and outputs are sampled at the falling edge of clk. Every link output comes
  // from a flop, so what is seen there is what the next rising edge transfers.

  function automatic bit decide_ready(int link, logic valid, int beat);
    int percent;
    if (cycle < force_low_until[link]) return 1'b0;
    while (hold_unit[link].size() > 0 && hold_unit[link][0] < links_done[link]) begin
      void'(hold_unit[link].pop_front());
      void'(hold_beat[link].pop_front());
      void'(hold_length[link].pop_front());
    end
    if (valid === 1'b1 && hold_unit[link].size() > 0 && hold_unit[link][0] == links_done[link] && beat >= hold_beat[link][0]) begin
      force_low_until[link] = cycle + hold_length[link][0];
      if (hold_length[link][0] >= UNIT_PERIOD / 5 && (link == LINK_RECON ? order_recon.size() : order_levels.size()) > 1)
        long_holds_with_follower[link]++;
      void'(hold_unit[link].pop_front());
      void'(hold_beat[link].pop_front());
      void'(hold_length[link].pop_front());
      return 1'b0;
    end
    if (ready_pattern[link] == READY_ALTERNATE) return cycle % 2 == 0;
    if (ready_pattern[link] == READY_LOW_FIRST) return stalled_last[link];
    percent = ready_percent[link];
    if (percent >= 100) return 1'b1;
    if (link == LINK_LEVELS) return random_range(rng_levels, 0, 99) < percent;
    return random_range(rng_recon, 0, 99) < percent;
  endfunction

  function automatic void step_levels();
    logic valid;
    logic ready;
    logic [12:0] side;
    valid = lvl_valid;
    side = {lvl_first, lvl_last, lvl_tag, lvl_ycgco, 2'b00};
    if (!judge) begin
      lvl_ready = 1'b0;
      return;
    end
    if (core_reset) begin
      lvl_ready = 1'b1;
      stalled_last[LINK_LEVELS] = 1'b0;
      if (cycle - core_reset_cycle >= core_reset_entry && valid !== 1'b0) fail("lvl_valid asserted while the core is in reset");
      return;
    end
    if ($isunknown(valid)) fail("lvl_valid unknown");
    if (stalled_last[LINK_LEVELS] && (valid !== 1'b1 || lvl_data !== stall_levels_data || side !== stall_levels_side))
      fail("levels beat dropped or changed while lvl_ready was low");
    ready = decide_ready(LINK_LEVELS, valid, beat_levels);
    lvl_ready = ready;
    if (valid === 1'b1 && ready) begin
      if ($isunknown({lvl_data, side})) fail("levels beat has unknown bits");
      check_levels_beat(cycle + 1);
    end
    stalled_last[LINK_LEVELS] = valid === 1'b1 && !ready;
    stall_levels_data = lvl_data;
    stall_levels_side = side;
  endfunction

  function automatic void step_recon();
    logic valid;
    logic ready;
    logic [9:0] side;
    valid = rec_valid;
    side = {rec_first, rec_last, rec_tag};
    if (!judge) begin
      rec_ready = 1'b0;
      return;
    end
    if (core_reset) begin
      rec_ready = 1'b1;
      stalled_last[LINK_RECON] = 1'b0;
      if (cycle - core_reset_cycle >= core_reset_entry && valid !== 1'b0) fail("rec_valid asserted while the core is in reset");
      return;
    end
    if ($isunknown(valid)) fail("rec_valid unknown");
    if (stalled_last[LINK_RECON] && (valid !== 1'b1 || rec_data !== stall_recon_data || side !== stall_recon_side))
      fail("reconstruction beat dropped or changed while rec_ready was low");
    ready = decide_ready(LINK_RECON, valid, beat_recon);
    rec_ready = ready;
    if (valid === 1'b1 && ready) begin
      if ($isunknown({rec_data, side})) fail("reconstruction beat has unknown bits");
      check_recon_beat(cycle + 1);
    end
    stalled_last[LINK_RECON] = valid === 1'b1 && !ready;
    stall_recon_data = rec_data;
    stall_recon_side = side;
  endfunction

  // Residual link

  function automatic void drive_garbage(logic valid);
    res_valid = valid;
    res_data[43:32] = 12'(next_random(rng_drive));
    res_data[31:0] = next_random(rng_drive);
    res_header = 19'(next_random(rng_drive));
  endfunction

  // Residual of one unit into its scoreboard slot; only its W x H corner is sent and modelled
  function automatic void make_residual(unit_request_t request);
    int res_g;
    int width;
    int height;
    int slope_x;
    int slope_y;
    int offset_b;
    int offset_r;
    int base;
    int noise;
    int g;
    int b;
    int r;
    width = 4 << request.wlog;
    height = 4 << request.hlog;
    slope_x = random_range(rng_drive, -request.amplitude, request.amplitude) / 8;
    slope_y = random_range(rng_drive, -request.amplitude, request.amplitude) / 8;
    offset_b = random_range(rng_drive, -request.amplitude, request.amplitude) / 4;
    offset_r = random_range(rng_drive, -request.amplitude, request.amplitude) / 4;
    noise = request.amplitude / 4 + 1;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        case (request.kind)
          P_NATURAL: begin
            base = slope_x * (x - width / 2) + slope_y * (y - height / 2) + random_range(rng_drive, -noise, noise);
            unit_res[drive_slot][0][y][x] = clip11(base);
            unit_res[drive_slot][1][y][x] = clip11(base + offset_b + random_range(rng_drive, -noise, noise));
            unit_res[drive_slot][2][y][x] = clip11(base + offset_r + random_range(rng_drive, -noise, noise));
          end
          P_INDEPENDENT: begin
            res_g = slope_x * (x - width / 2) + random_range(rng_drive, -noise, noise);
            unit_res[drive_slot][0][y][x] = clip11(res_g);
            unit_res[drive_slot][1][y][x] = clip11(offset_b - slope_y * (y - height / 2) + random_range(rng_drive, -noise, noise));
            unit_res[drive_slot][2][y][x] = clip11(offset_r - slope_x * (x - width / 2) + random_range(rng_drive, -noise, noise));
          end
          P_RANDOM: begin
            for (int c = 0; c < 3; c++) unit_res[drive_slot][c][y][x] = random_range(rng_drive, -1024, 1023);
          end
          P_CONST: begin
            unit_res[drive_slot][0][y][x] = request.g;
            unit_res[drive_slot][1][y][x] = request.b;
            unit_res[drive_slot][2][y][x] = request.r;
          end
          P_EXTREME: begin
            for (int c = 0; c < 3; c++) unit_res[drive_slot][c][y][x] = next_random(rng_drive) % 2 == 0 ? -1024 : 1023;
          end
          P_CHECKER: begin
            for (int c = 0; c < 3; c++) unit_res[drive_slot][c][y][x] = ((x + y + c) % 2) == 0 ? 1023 : -1024;
          end
          P_NOISY: begin
            unit_res[drive_slot][0][y][x] = clip11(request.g + random_range(rng_drive, -request.amplitude, request.amplitude));
            unit_res[drive_slot][1][y][x] = clip11(request.b + random_range(rng_drive, -request.amplitude, request.amplitude));
            unit_res[drive_slot][2][y][x] = clip11(request.r + random_range(rng_drive, -request.amplitude, request.amplitude));
          end
          P_R4_ROWS: begin
            r4_pixel(y + request.amplitude, g, b, r);
            unit_res[drive_slot][0][y][x] = g;
            unit_res[drive_slot][1][y][x] = b;
            unit_res[drive_slot][2][y][x] = r;
          end
          P_R4_COLS: begin
            r4_pixel(x + request.amplitude, g, b, r);
            unit_res[drive_slot][0][y][x] = g;
            unit_res[drive_slot][1][y][x] = b;
            unit_res[drive_slot][2][y][x] = r;
          end
          P_R3: begin
            r = next_random(rng_drive) % 2 == 0 ? 1023 : -1023;
            unit_res[drive_slot][0][y][x] = random_range(rng_drive, -request.amplitude, request.amplitude);
            unit_res[drive_slot][1][y][x] = -r;
            unit_res[drive_slot][2][y][x] = r;
          end
          default: begin
            for (int c = 0; c < 3; c++)
              if (random_range(rng_drive, 0, 15) == 0)
                unit_res[drive_slot][c][y][x] = random_range(rng_drive, -request.amplitude, request.amplitude);
              else unit_res[drive_slot][c][y][x] = 0;
          end
        endcase
      end
  endfunction

  function automatic void start_unit();
    drive_request = send_queue.pop_front();
    drive_slot = unit_count % RING;
    make_residual(drive_request);
    drive_header = pack_header(drive_request.wlog, drive_request.hlog, drive_request.dst, drive_request.qp, next_tag);
    next_tag = (next_tag + 37) % 256;
    drive_beats = 3 * (4 << drive_request.wlog) * (4 << drive_request.hlog) / 4;
    drive_beat = 0;
    drive_presented = 1'b0;
    drive_active = 1'b1;
    if (drive_request.loop) row_busy[drive_request.row] = 1'b1;
  endfunction

  function automatic logic [43:0] beat_data(int beat);
    int group;
    int comp;
    int row;
    int x;
    logic [43:0] data;
    group = beat / 3;
    comp = beat % 3;
    row = group / ((4 << drive_request.wlog) / 4);
    x = 4 * (group % ((4 << drive_request.wlog) / 4));
    for (int i = 0; i < 4; i++) data[11 * i +: 11] = 11'(unit_res[drive_slot][comp][row][x + i]);
    return data;
  endfunction

  function automatic void step_residual();
    logic ready;
    unit_request_t head;
    ready = res_ready;
    if (!judge) begin
      drive_garbage(1'b0);
      return;
    end
    if (core_reset) begin
      drive_active = 1'b0;
      drive_garbage(probe_in_reset);
      if (cycle - core_reset_cycle >= core_reset_entry && ready !== 1'b0) fail("res_ready high while the core is in reset");
      return;
    end
    if ($isunknown(ready)) fail("res_ready unknown");
    if (!drive_active && send_queue.size() > 0 && in_flight < RING - 1) begin
      head = send_queue[0];
      if (!head.loop || (!row_busy[head.row] && cycle + 1 >= row_release[head.row])) start_unit();
    end
    input_paused = 1'b0;
    if (!drive_active) begin
      drive_garbage(1'b0);
      return;
    end
    if (!drive_presented) begin
      if (drive_beat == pause_at_beat) begin
        input_paused = 1'b1;
        drive_garbage(1'b0);
        return;
      end
      if (drive_beat > 0 && drive_request.gap_percent > 0 && random_range(rng_drive, 0, 99) < drive_request.gap_percent) begin
        drive_garbage(1'b0);
        return;
      end
    end
    res_valid = 1'b1;
    res_data = beat_data(drive_beat);
    res_header = drive_beat == 0 ? drive_header : 19'(next_random(rng_drive));
    drive_presented = 1'b1;
    if (ready === 1'b1) begin
      if (drive_beat == 0) register_unit(cycle + 1);
      drive_beat++;
      drive_presented = 1'b0;
      last_progress = cycle + 1;
      if (drive_beat == drive_beats) begin
        drive_active = 1'b0;
        if (unit_id[drive_unit % RING] == drive_unit && unit_epoch[drive_unit % RING] == epoch)
          unit_input_done[drive_unit % RING] = 1'b1;
      end
    end
  endfunction

  task automatic clock_engine();
    forever begin
      @(negedge clk or kick_residual);
      if (residual_kicked) residual_kicked = 1'b0;
      else if (engine_on) begin
        compute_expectations();
        step_levels();
        step_recon();
      end
      if (engine_on) begin
        step_residual();
        if (cycle > max_cycles) begin
          fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
          finish_run();
        end
        if (judge && (in_flight > 0 || send_queue.size() > 0 || drive_active) && cycle - last_progress > QUIET_LIMIT) begin
          fail($sformatf("watchdog: no transfer for %0d cycles (%0d units in flight, %0d queued)", QUIET_LIMIT, in_flight,
                         send_queue.size()));
          finish_run();
        end
      end
    end
  endtask

  // APB

  task automatic apb_engine();
    forever begin
      @(negedge pclk);
      if (judge && apb_reset && pcycle - apb_reset_pcycle >= apb_reset_entry) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
          fail($sformatf("APB outputs not zero in APB reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end else if (judge && !apb_reset && $isunknown(apb_pready)) fail("apb_pready unknown");
    end
  endtask

  // Back-to-back transfers: a setup phase at the edge after a completing transfer, with apb_psel high
  // all the time between them. back_to_back[previous write][this write] counts them.
  int back_to_back[2][2];
  int back_to_back_same;
  bit apb_completed;
  bit apb_completed_write;
  logic [9:0] apb_completed_word;
  realtime apb_completed_time;
  realtime psel_fall_time;

  always @(negedge apb_psel) psel_fall_time <= $realtime;

  always @(posedge pclk) begin
    if (apb_completed && psel_fall_time < apb_completed_time && apb_psel === 1'b1 && apb_penable === 1'b0) begin
      back_to_back[apb_completed_write][apb_pwrite] <= back_to_back[apb_completed_write][apb_pwrite] + 1;
      if (apb_completed_write && !apb_pwrite && apb_completed_word == apb_paddr[11:2])
        back_to_back_same <= back_to_back_same + 1;
    end
    apb_completed <= apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    apb_completed_write <= apb_pwrite;
    apb_completed_word <= apb_paddr[11:2];
    apb_completed_time <= $realtime;
  end

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(next_random(rng_apb));
    apb_pwdata = next_random(rng_apb);
    apb_pstrb = '0;
  endfunction

  // One APB4 transfer. With chain set it returns at the completing edge, so the next transfer starts
  // its setup phase right away (back-to-back). With immediate set it drives the setup phase now.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input bit chain, input bit immediate, output logic [31:0] rdata, output bit slverr,
                              output bit aborted, output realtime setup_time, output longint setup_cycle,
                              output longint done_cycle);
    int waited;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    setup_time = $realtime;
    done_cycle = cycle;
    if (!immediate) @(negedge pclk);
    setup_cycle = cycle;
    if (apb_reset) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : next_random(rng_apb);
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge pclk);
    setup_time = $realtime;
    @(negedge pclk);
    waited = 0;
    while (!aborted) begin
      if (apb_reset) aborted = 1'b1;
      else begin
        apb_penable = 1'b1;
        #(pclk_half / 2);
        if (apb_reset) aborted = 1'b1;
        else if (apb_pready === 1'b1) break;
        else begin
          if (apb_pready !== 1'b0) fail("apb_pready unknown in an access");
          waited++;
          if (waited > 200) begin
            fail($sformatf("APB access to %h hung", addr));
            aborted = 1'b1;
          end else @(negedge pclk);
        end
      end
    end
    if (aborted) begin
      apb_idle();
      return;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    done_cycle = cycle;
    apb_accesses++;
    if (slverr) apb_errors_seen++;
    if (!chain) begin
      @(negedge pclk);
      apb_idle();
    end
  endtask

  function automatic int access_class(realtime setup_time, realtime done_time);
    realtime rise;
    if (!core_reset_seen) return ACCESS_NORMAL;
    rise = core_reset ? done_time + 1ns : core_rise_time;
    if (setup_time < rise && done_time > core_fall_time) begin
      if (setup_time >= core_fall_time + pclk_period) return ACCESS_ERROR;
      return ACCESS_CUT;
    end
    if (!core_reset && setup_time >= core_rise_time && setup_time <= core_rise_time + 3 * pclk_period) return ACCESS_AFTER;
    return ACCESS_NORMAL;
  endfunction

  // Model and checks of a finished write
  function automatic void finish_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, bit slverr, bit aborted,
                                       realtime setup_time, longint setup_cycle, longint done_cycle,
                                       int pending_before, int pending_after);
    int kind;
    bit gated;
    bit commit;
    commit = addr == REG_CTRL && strobe[0] && data[0];
    if (aborted) begin
      // A write cut by the APB reset is applied once or not at all
      if (staged_mapped(addr)) begin
        staged_uncertain = 1'b1;
        uncertain_addr = addr;
        uncertain_old = staged_value(addr);
        uncertain_new = byte_merge(staged_value(addr), data, strobe, staged_mask(addr));
      end else if (commit) add_version(setup_cycle, 1'b0);
      return;
    end
    kind = access_class(setup_time, $realtime);
    access_classes[kind]++;
    if (kind == ACCESS_ERROR) begin
      if (!slverr) fail($sformatf("write to %h while the core is in reset ended without PSLVERR", addr));
      return;
    end
    if (kind == ACCESS_CUT) return;
    gated = staged_mapped(addr) || addr == REG_CTRL;
    if (!gated) begin
      if (addr != REG_ID && addr != REG_STATUS && !slverr && kind == ACCESS_NORMAL)
        fail($sformatf("write to unmapped offset %h ended without PSLVERR", addr));
      return;
    end
    if (kind == ACCESS_NORMAL) begin
      if (pending_before == PEND_NO && slverr) fail($sformatf("write to %h ended with PSLVERR with no commit pending", addr));
      if (pending_before == PEND_YES && pending_after == PEND_YES && !slverr)
        fail($sformatf("write to %h accepted while a commit was pending", addr));
      if (pending_before != PEND_NO) learn_pending(slverr, setup_cycle, done_cycle);
    end
    if (slverr) return;
    if (staged_mapped(addr)) set_staged(addr, byte_merge(staged_value(addr), data, strobe, staged_mask(addr)));
    else if (commit) begin
      add_version(setup_cycle, 1'b1);
      if (!holder_possible(newest_version())) begin
        version_tmax[newest_version()] = done_cycle + 1;
        if (trace) $display("trace %0d: commit %0d has no bank holder, done by %0d", cycle, newest_version(), done_cycle + 1);
      end
    end
  endfunction

  function automatic void check_status(logic [31:0] value, int pending_before, int pending_after, longint setup_cycle,
                                       longint done_cycle);
    int k;
    int bank_new;
    int bank_old;
    k = newest_version();
    if (value[31:3] != 0 || value[1] != 1'b0) fail($sformatf("STATUS reserved bits set: %h", value));

    // A commit cut by the APB reset shows in the bank bit or the pending bit, or never happened
    if (version_state[k] == V_MAYBE) begin
      if (value[0] || int'(value[2]) == version_bank[k]) version_state[k] = V_SURE;
      else begin
        version_state[k] = V_GONE;
        commits_made--;
        k = newest_version();
      end
    end
    bank_new = version_bank[k];
    bank_old = bank_new;
    for (int j = k - 1; j >= 0; j--)
      if (version_state[j] == V_SURE || version_state[j] == V_MAYBE) begin
        bank_old = version_bank[j];
        break;
      end
    if (pending_before == PEND_NO) begin
      if (value[0] || int'(value[2]) != bank_new)
        fail($sformatf("STATUS %h: expected no commit pending and bank %0d", value, bank_new));
    end else if (pending_before == PEND_YES && pending_after == PEND_YES) begin
      if (!value[0] || int'(value[2]) != bank_old)
        fail($sformatf("STATUS %h: expected a pending commit and bank %0d", value, bank_old));
      else pending_confirmed++;
    end else begin
      if (value[0] && int'(value[2]) != bank_old) fail($sformatf("STATUS %h: pending with bank %0d expected", value, bank_old));
      if (!value[0] && int'(value[2]) != bank_new) fail($sformatf("STATUS %h: commit done with bank %0d expected", value, bank_new));
      learn_pending(value[0], setup_cycle, done_cycle);
    end
  endfunction

  function automatic void finish_read(logic [11:0] addr, logic [31:0] value, bit slverr, bit aborted, realtime setup_time,
                                      longint setup_cycle, longint done_cycle, int pending_before, int pending_after);
    int kind;
    logic [31:0] expected;
    if (aborted) return;
    kind = access_class(setup_time, $realtime);
    access_classes[kind]++;
    if (kind == ACCESS_ERROR) begin
      if (!slverr) fail($sformatf("read of %h while the core is in reset ended without PSLVERR", addr));
      return;
    end
    if (kind == ACCESS_CUT) return;
    if (kind == ACCESS_AFTER && slverr) return;
    if (addr == REG_ID) expected = ID_VALUE;
    else if (addr == REG_CTRL) expected = '0;
    else if (addr == REG_STATUS) begin
      if (slverr) fail("read of STATUS ended with PSLVERR");
      else check_status(value, pending_before, pending_after, setup_cycle, done_cycle);
      return;
    end else if (staged_mapped(addr)) begin
      if (staged_uncertain && addr == uncertain_addr) begin
        if (value != uncertain_old && value != uncertain_new)
          fail($sformatf("register %h after a write cut by the APB reset reads %h, expected %h or %h", addr, value,
                         uncertain_old, uncertain_new));
        else set_staged(addr, value);
        staged_uncertain = 1'b0;
        if (slverr) fail($sformatf("read of %h ended with PSLVERR", addr));
        return;
      end
      expected = staged_value(addr);
    end else begin
      if (!slverr || value != '0) fail($sformatf("read of unmapped offset %h: pslverr %b prdata %h", addr, slverr, value));
      return;
    end
    if (slverr) fail($sformatf("read of %h ended with PSLVERR", addr));
    else if (value != expected) fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endfunction

  // The only process that drives the APB. Scenario code posts one access at a time with apb_call.
  task automatic apb_server();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    realtime setup_time;
    longint setup_cycle;
    longint done_cycle;
    int pending_before;
    int pending_after;
    forever begin
      wait (request_valid);
      request_valid = 1'b0;
      server_busy = 1'b1;
      pending_before = pending_state();
      if (request_write && request_addr == REG_CTRL && request_strobe[0] && request_data[0]) open_commit();
      apb_transfer(request_write, request_addr, request_data, request_strobe, request_chain, request_immediate, rdata,
                   slverr, aborted, setup_time, setup_cycle, done_cycle);
      pending_after = pending_state();
      if (request_write)
        finish_write(request_addr, request_data, request_strobe, slverr, aborted, setup_time, setup_cycle, done_cycle,
                     pending_before, pending_after);
      else
        finish_read(request_addr, rdata, slverr, aborted, setup_time, setup_cycle, done_cycle, pending_before,
                    pending_after);
      close_commit();
      response_slverr = slverr;
      response_rdata = rdata;
      server_busy = 1'b0;
      responses_done++;
    end
  endtask

  task automatic apb_call(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, bit chain, bit immediate);
    int ticket;
    if (request_valid || server_busy) wait (!request_valid && !server_busy);
    ticket = responses_done + 1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strobe = strobe;
    request_chain = chain;
    request_immediate = immediate;
    request_valid = 1'b1;
    wait (responses_done == ticket);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit chain = 1'b0);
    apb_call(1'b1, addr, data, strobe, chain, 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] addr, input bit chain = 1'b0);
    apb_call(1'b0, addr, 32'h0, 4'h0, chain, 1'b0);
  endtask

  // A read that must return exactly this value, beside the register model's own check
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input bit chain = 1'b0);
    reg_read(addr, chain);
    if (response_slverr || response_rdata !== value)
      fail($sformatf("read of %h: pslverr %b prdata %h, expected %h", addr, response_slverr, response_rdata, value));
  endtask

  task automatic wait_commit_done(int limit = 400);
    int polls;
    polls = 0;
    while (pending_state() != PEND_NO && polls <= limit) begin
      reg_read(REG_STATUS);
      polls++;
    end
    if (polls > limit) fail("commit still pending after many polls of STATUS");
  endtask

  task automatic read_all_registers();
    logic [11:0] map[14];
    map = '{REG_ID, REG_CTRL, REG_STATUS, REG_LAMBDA, REG_QPOFF_RGB, REG_QPOFF_YCGCO, REG_RATE0, REG_RATE0 + 12'h4,
            REG_RATE0 + 12'h8, REG_RATE0 + 12'hC, REG_RATE1, REG_RATE1 + 12'h4, REG_RATE1 + 12'h8, REG_RATE1 + 12'hC};
    foreach (map[i]) reg_read(map[i]);
  endtask

  // Staged settings of one kind, to be committed
  task automatic random_settings(int lambda_kind);
    logic [11:0] addr[5];
    logic [31:0] value[5];
    case (lambda_kind % 7)
      0: value[0] = 0;
      1: value[0] = 1;
      2: value[0] = 64;
      3: value[0] = 32'hFFFF;
      4: value[0] = 20;
      5: value[0] = 1000;
      default: value[0] = random_range(rng_main, 0, 65535);
    endcase
    value[0] |= next_random(rng_main) & 32'hFFFF_0000;
    addr[0] = REG_LAMBDA;
    addr[1] = REG_QPOFF_RGB;
    value[1] = next_random(rng_main);
    addr[2] = REG_QPOFF_YCGCO;
    value[2] = next_random(rng_main);
    addr[3] = REG_RATE0 + 12'(4 * random_range(rng_main, 0, 3));
    value[3] = next_random(rng_main);
    addr[4] = REG_RATE1 + 12'(4 * random_range(rng_main, 0, 3));
    value[4] = next_random(rng_main);
    foreach (addr[i]) reg_write(addr[i], value[i]);
  endtask

  // Scenario helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(unit_request_t request);
    send_queue.push_back(request);
  endfunction

  task automatic drain(longint limit = 40 * UNIT_PERIOD);
    longint deadline;
    deadline = cycle + limit;
    while (send_queue.size() > 0 || drive_active || in_flight > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("units not drained: %0d queued, %0d in flight, levels beat %0d, reconstruction beat %0d",
                       send_queue.size(), in_flight, beat_levels, beat_recon));
        finish_run();
      end
    end
  endtask

  function automatic void add_hold(int link, int unit_number, int beat, int length);
    hold_unit[link].push_back(unit_number);
    hold_beat[link].push_back(beat);
    hold_length[link].push_back(longint'(length));
  endfunction

  function automatic realtime core_reset_length();
    realtime by_pclk;
    realtime by_clk;
    by_pclk = 4 * pclk_period;
    by_clk = 16 * 2 * clk_half;
    return by_pclk > by_clk ? by_pclk : by_clk;
  endfunction

  function automatic void core_reset_begin();
    rst_n = 1'b0;
    core_reset = 1'b1;
    core_reset_cycle = cycle;
    core_fall_time = $realtime;
    core_reset_seen = 1'b1;
    epoch++;
    flush_units();
    reset_register_model();
    drive_active = 1'b0;
  endfunction

  function automatic void core_reset_end();
    rst_n = 1'b1;
    core_reset = 1'b0;
    core_rise_time = $realtime;
    last_progress = cycle;
  endfunction

  function automatic void apb_reset_begin();
    presetn = 1'b0;
    apb_reset = 1'b1;
    apb_reset_pcycle = pcycle;
    apb_idle();
  endfunction

  function automatic void apb_reset_end();
    presetn = 1'b1;
    apb_reset = 1'b0;
  endfunction

  // Both resets from time zero. They are released after four pclk rising edges, the minimum
  // length, counted from the first edge because pclk starts at a random phase.
  task automatic initial_reset();
    core_reset_begin();
    apb_reset_begin();
    fork
      begin
        wait_cycles(int'(CORE_RESET_ENTRY));
        judge = 1'b1;
      end
    join_none
    @(posedge pclk);
    #(3.5 * pclk_period);
    apb_reset_end();
    core_reset_end();
  endtask

  function automatic int random_qp(int low, int high);
    return random_range(rng_main, low, high);
  endfunction

  `include "ibisbill_act_tests.svh"

  // Main

  initial begin : main
    realtime pclk_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    clk_half = period_ns * 0.5ns;
    rng_main = seed_state(seed, 1);
    rng_drive = seed_state(seed, 2);
    rng_levels = seed_state(seed, 3);
    rng_recon = seed_state(seed, 4);
    rng_apb = seed_state(seed, 5);
    pclk_phase = 1.0ns * random_range(rng_main, 0, 9999) / 1000.0;
    for (int k = 0; k < VERSIONS; k++) begin
      version_state[k] = V_GONE;
      version_bank[k] = 0;
      version_tmin[k] = NEVER;
      version_tmax[k] = NEVER;
    end
    for (int s = 0; s < RING; s++) begin
      unit_id[s] = -1;
      unit_epoch[s] = -1;
    end
    reset_register_model();
    $display("test %s seed %0d clk period %0.4f ns pclk period %0.3f ns pclk phase %0.3f ns", test_name, seed,
             period_ns, pclk_period / 1ns, pclk_phase / 1ns);
    run_clocks(pclk_phase);
    fork
      clock_engine();
      apb_engine();
      apb_server();
    join_none
    engine_on = 1'b1;
    apb_idle();
    initial_reset();
    last_progress = cycle;
    run_test();
    finish_run();
  end

endmodule
