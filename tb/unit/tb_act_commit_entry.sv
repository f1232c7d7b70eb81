// Unit testbench of a settings commit that meets a unit's first beat
module tb_act_commit_entry
  import act_core_pkg::*;
;

  // clock
  logic clk;
  int   edge_count;

  initial begin
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #333 clk = 1'b1;
      #334 clk = 1'b0;
    end
  end

  // Edge n is the nth rising edge. A process that wakes on edge n reads
  // edge_count as n - 1, because the count moves after every read of that edge.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // register file and input packer, joined as in the core
  logic                  rst;
  logic                  req;
  logic [9:0]            req_address;
  logic                  req_write;
  logic [31:0]           req_wdata;
  logic [3:0]            req_strb;
  logic                  ack;
  logic [31:0]           resp_rdata;
  logic                  resp_error;
  logic [15:0]           lambda;
  logic [2:0][5:0]       qpoff_rgb;
  logic [2:0][5:0]       qpoff_ycgco;
  logic                  active_bank;
  logic                  unit_enter;
  logic                  rate_done;
  logic                  rate_done_bank;
  logic                  table_bank;
  logic [1:0][15:0][7:0] table_entries;
  logic                  res_valid;
  logic                  res_ready;
  logic [43:0]           res_data;
  logic [18:0]           res_header;
  descriptor_t           unit_descriptor;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                  core_in_reset;
  logic [2:0]            unit_slot;
  logic                  input_done;
  logic [2:0]            input_done_slot;
  logic                  orig_write;
  logic                  orig_bank;
  logic [7:0]            orig_addr;
  logic [3:0][33:0]      orig_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  act_regfile u_regfile (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .req_strb       (req_strb),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .core_in_reset  (core_in_reset),
    .lambda         (lambda),
    .qp_offset_rgb  (qpoff_rgb),
    .qp_offset_ycgco(qpoff_ycgco),
    .active_bank    (active_bank),
    .unit_enter     (unit_enter),
    .rate_done      (rate_done),
    .rate_done_bank (rate_done_bank),
    .table_bank     (table_bank),
    .table_entries  (table_entries)
  );

  // With no slot or original bank busy the packer takes every unit at once.
  act_input_packer u_input_packer (
    .clk            (clk),
    .rst            (rst),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_header     (res_header),
    .lambda         (lambda),
    .qpoff_rgb      (qpoff_rgb),
    .qpoff_ycgco    (qpoff_ycgco),
    .active_bank    (active_bank),
    .slot_busy      (8'd0),
    .bank_busy      (2'd0),
    .unit_enter     (unit_enter),
    .unit_slot      (unit_slot),
    .unit_descriptor(unit_descriptor),
    .input_done     (input_done),
    .input_done_slot(input_done_slot),
    .orig_write     (orig_write),
    .orig_bank      (orig_bank),
    .orig_addr      (orig_addr),
    .orig_wdata     (orig_wdata)
  );

  // Both banks are read in turn, so each is compared every other cycle.
  assign table_bank = edge_count[0];

  // failed checks, reported once for each case and check
  int    errors;
  string case_name;
  string fired [$];
  int    fired_count [string];

  function automatic void fail(input string check, input string message);
    string key = {case_name, ": ", check};
    errors++;
    if (!fired_count.exists(key)) begin
      fired_count[key] = 0;
      fired.push_back(key);
      $error("%s: %s", key, message);
    end
    fired_count[key]++;
  endfunction

  task automatic abort(input string message);
    fail("bench", message);
    $display("FAIL tb_act_commit_entry: %s: %s", case_name, message);
    $finish;
  endtask

  // reference model of the committed and staged settings
  logic [15:0]           model_staged_lambda;
  logic [2:0][5:0]       model_staged_rgb;
  logic [2:0][5:0]       model_staged_ycgco;
  logic [1:0][15:0][7:0] model_staged_tables;
  logic [15:0]           model_lambda;
  logic [2:0][5:0]       model_rgb;
  logic [2:0][5:0]       model_ycgco;
  logic [1:0][15:0][7:0] model_tables [2];
  logic                  model_bank;
  logic                  model_pending;

  function automatic logic [1:0][15:0][7:0] default_tables();
    logic [1:0][15:0][7:0] entries;
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 16; e++) begin
        entries[t][e] = 8'(2 + 6 * e);
      end
    end
    return entries;
  endfunction

  function automatic void model_reset();
    model_staged_lambda = 16'h0040;
    model_staged_rgb = '0;
    model_staged_ycgco = {6'h03, 6'h01, 6'h3b};
    model_staged_tables = default_tables();
    model_lambda = model_staged_lambda;
    model_rgb = model_staged_rgb;
    model_ycgco = model_staged_ycgco;
    model_tables[0] = default_tables();
    model_tables[1] = default_tables();
    model_bank = 1'b0;
    model_pending = 1'b0;
  endfunction

  function automatic bit settings_word(input logic [9:0] word);
    return word == 10'd1 || word == 10'd3 || word == 10'd4 || word == 10'd5 || (word >= 10'd8 && word <= 10'd15);
  endfunction

  function automatic bit known_word(input logic [9:0] word);
    return word <= 10'd5 || (word >= 10'd8 && word <= 10'd15);
  endfunction

  function automatic logic [31:0] model_read(input logic [9:0] word);
    logic [31:0] value = '0;
    case (word)
      10'd0: value = 32'h4143_5401;
      10'd2: value = {29'd0, model_bank, 1'b0, model_pending};
      10'd3: value = {16'd0, model_staged_lambda};
      10'd4: value = {10'd0, model_staged_rgb[2], 2'd0, model_staged_rgb[1], 2'd0, model_staged_rgb[0]};
      10'd5: value = {10'd0, model_staged_ycgco[2], 2'd0, model_staged_ycgco[1], 2'd0, model_staged_ycgco[0]};
      default: begin
        if (word >= 10'd8 && word <= 10'd15) begin
          value = model_staged_tables[word[2]][4 * word[1:0] +: 4];
        end
      end
    endcase
    return value;
  endfunction

  function automatic void model_stage(input logic [9:0] word, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        if (word == 10'd3 && i < 2) begin
          model_staged_lambda[8 * i +: 8] = data[8 * i +: 8];
        end
        if (word == 10'd4 && i < 3) begin
          model_staged_rgb[i] = data[8 * i +: 6];
        end
        if (word == 10'd5 && i < 3) begin
          model_staged_ycgco[i] = data[8 * i +: 6];
        end
        if (word >= 10'd8 && word <= 10'd15) begin
          model_staged_tables[word[2]][4 * word[1:0] + i] = data[8 * i +: 8];
        end
      end
    end
  endfunction

  function automatic logic [5:0] clamp_qp(input logic [5:0] qp, input logic [5:0] offset);
    int sum = int'(qp) + int'($signed(offset));
    if (sum < 0) begin
      return 6'd0;
    end
    if (sum > 63) begin
      return 6'd63;
    end
    return 6'(sum);
  endfunction

  // units from the first beat to the rate sums
  typedef struct {
    int                    first_edge;
    logic                  bank;
    logic [1:0][15:0][7:0] tables;
  } unit_t;

  unit_t units [$];
  int    beats_left;
  int    units_checked;
  int    commits_checked;
  int    case_count;

  // Monitor
  // Every process samples the values from before the edge. So the monitor sees the
  // outcome of edge k at edge k + 1 and keeps the values that edge k sampled.
  logic        checking;
  logic        was_rst;
  logic        was_ack;
  logic        was_active_bank;
  logic        was_req_write;
  logic [9:0]  was_req_address;
  logic [31:0] was_req_wdata;
  logic [3:0]  was_req_strb;
  logic        was_res_valid;
  logic        was_res_ready;
  logic [18:0] was_res_header;
  logic        was_rate_done;
  logic        was_rate_done_bank;

  function automatic void check_edge(input int k);
    bit executes = ack && !was_ack;
    bit flipped = active_bank != was_active_bank;
    bit expected_error = 1'b0;
    bit commit_request = 1'b0;
    bit inactive_used = 1'b0;
    bit expect_commit;

    // access executed at this edge
    if (executes) begin
      expected_error = !known_word(was_req_address) || (model_pending && was_req_write && settings_word(was_req_address));
      if (resp_error != expected_error) begin
        fail("response", $sformatf("edge %0d: %s %03h ended with error %0d, expected %0d", k,
                                   was_req_write ? "write" : "read", was_req_address, resp_error, expected_error));
      end
      if (!was_req_write && resp_rdata != (expected_error ? 32'd0 : model_read(was_req_address))) begin
        fail("response", $sformatf("edge %0d: read %03h gave %08h, expected %08h", k, was_req_address, resp_rdata,
                                   model_read(was_req_address)));
      end
      commit_request = was_req_write && !expected_error && was_req_address == 10'd1 && was_req_strb[0] && was_req_wdata[0];
    end

    // commit
    foreach (units[i]) begin
      if (units[i].bank != model_bank && units[i].first_edge < k) begin
        inactive_used = 1'b1;
      end
    end
    expect_commit = (commit_request || model_pending) && !inactive_used;
    if (flipped && !expect_commit) begin
      if (inactive_used) begin
        fail("commit over a bank in use", $sformatf("edge %0d: bank %0d overwritten while a unit uses it", k, !model_bank));
      end else begin
        fail("commit not requested", $sformatf("edge %0d: active bank flipped with no commit", k));
      end
    end
    if (!flipped && expect_commit) begin
      fail("commit did not execute", $sformatf("edge %0d: bank %0d is free and a commit is %s", k, !model_bank,
                                               commit_request ? "requested" : "pending"));
    end

    // first beat, which takes the settings from before this edge
    if (was_res_valid && was_res_ready) begin
      if (beats_left == 0) begin
        unit_t unit;
        descriptor_t expected;
        unit.first_edge = k;
        unit.bank = model_bank;
        unit.tables = model_tables[model_bank];
        units.push_back(unit);
        beats_left = 3 * (16 << (int'(was_res_header[1:0]) + int'(was_res_header[3:2]))) / 4 - 1;
        expected.wlog = was_res_header[1:0];
        expected.hlog = was_res_header[3:2];
        expected.dst = was_res_header[4];
        expected.tag = was_res_header[18:11];
        for (int c = 0; c < 3; c++) begin
          expected.qp_rgb[c] = clamp_qp(was_res_header[10:5], model_rgb[c]);
          expected.qp_ycgco[c] = clamp_qp(was_res_header[10:5], model_ycgco[c]);
        end
        expected.lambda = model_lambda;
        expected.bank = model_bank;
        if (!unit_enter || unit_descriptor != expected) begin
          fail("unit settings", $sformatf("edge %0d: unit_enter %0d, descriptor %h, expected %h", k, unit_enter,
                                          unit_descriptor, expected));
        end
        units_checked++;
      end else begin
        beats_left--;
      end
    end

    // the model follows the commits that the register file makes
    if (flipped) begin
      model_tables[!model_bank] = model_staged_tables;
      model_lambda = model_staged_lambda;
      model_rgb = model_staged_rgb;
      model_ycgco = model_staged_ycgco;
      model_bank = !model_bank;
      model_pending = 1'b0;
      commits_checked++;
    end else if (commit_request) begin
      model_pending = 1'b1;
    end
    if (executes && was_req_write && !expected_error) begin
      model_stage(was_req_address, was_req_wdata, was_req_strb);
    end

    // rate sums complete, oldest unit first
    if (was_rate_done) begin
      if (units.size() == 0) begin
        fail("bench", $sformatf("edge %0d: rate_done with no unit in flight", k));
      end else begin
        unit_t unit = units.pop_front();
        if (was_rate_done_bank != unit.bank) begin
          fail("bench", $sformatf("edge %0d: rate_done_bank %0d for a unit of bank %0d", k, was_rate_done_bank,
                                  unit.bank));
        end
      end
    end

    // committed settings and tables after this edge
    if (lambda != model_lambda || qpoff_rgb != model_rgb || qpoff_ycgco != model_ycgco || active_bank != model_bank) begin
      fail("committed settings", $sformatf("edge %0d: lambda %h offsets %h %h bank %0d, expected %h %h %h %0d", k,
                                           lambda, qpoff_rgb, qpoff_ycgco, active_bank, model_lambda, model_rgb,
                                           model_ycgco, model_bank));
    end
    if (table_entries != model_tables[table_bank]) begin
      fail("committed tables", $sformatf("edge %0d: bank %0d differs from the tables committed to it", k, table_bank));
    end
    foreach (units[i]) begin
      if (units[i].bank == table_bank && table_entries != units[i].tables) begin
        fail("tables of a unit in flight", $sformatf("edge %0d: bank %0d changed after the first beat at edge %0d", k,
                                                     table_bank, units[i].first_edge));
      end
    end
  endfunction

  function automatic void monitor_reset();
    model_reset();
    units.delete();
    beats_left = 0;
  endfunction

  always @(posedge clk) begin
    if (was_rst) begin
      monitor_reset();
    end else if (checking) begin
      check_edge(edge_count);
    end
    was_rst <= rst;
    was_ack <= ack;
    was_active_bank <= active_bank;
    was_req_write <= req_write;
    was_req_address <= req_address;
    was_req_wdata <= req_wdata;
    was_req_strb <= req_strb;
    was_res_valid <= res_valid;
    was_res_ready <= res_ready;
    was_res_header <= res_header;
    was_rate_done <= rate_done;
    was_rate_done_bank <= rate_done_bank;
  end

  // Drivers
  // A driver decides on the values from before a rising edge and changes its
  // signals 1 ps after it. The simulator runs a nonblocking assignment in an
  // initial block as a blocking one, which would race the flops at the edge.
  int          handshake_latency;
  logic        response_error;
  logic [31:0] response_data;

  function automatic int this_edge();
    return edge_count + 1;
  endfunction

  task automatic at_edge(input int target);
    @(posedge clk);
    while (this_edge() < target) begin
      @(posedge clk);
    end
    if (this_edge() != target) begin
      abort($sformatf("edge %0d planned after it had passed", target));
    end
  endtask

  // One access over the request handshake, as the APB slave makes it. With
  // execute_edge at 0 or above, req rises so that the access executes there.
  task automatic access(input bit write, input logic [9:0] word, input logic [31:0] data, input int execute_edge);
    int request_edge;
    int cycles = 0;
    if (execute_edge >= 0) begin
      at_edge(execute_edge - handshake_latency);
    end else begin
      @(posedge clk);
    end
    request_edge = this_edge();
    #1;
    req = 1'b1;
    req_address = word;
    req_write = write;
    req_wdata = data;
    req_strb = write ? 4'hf : 4'h0;
    do begin
      @(posedge clk);
      if (++cycles > 100) begin
        abort($sformatf("no ack for access to %03h", word));
      end
    end while (!ack);
    response_error = resp_error;
    response_data = resp_rdata;
    if (execute_edge >= 0 && this_edge() - 1 != execute_edge) begin
      fail("bench", $sformatf("access to %03h executed at edge %0d, planned at %0d", word, this_edge() - 1,
                              execute_edge));
    end
    if (handshake_latency == 0) begin
      handshake_latency = this_edge() - 1 - request_edge;
    end
    #1;
    req = 1'b0;
    do begin
      @(posedge clk);
      if (++cycles > 200) begin
        abort($sformatf("ack stays high after access to %03h", word));
      end
    end while (ack);
  endtask

  task automatic write_word(input logic [9:0] word, input logic [31:0] data);
    access(1'b1, word, data, -1);
  endtask

  task automatic commit_at(input int execute_edge);
    access(1'b1, 10'd1, 32'd1, execute_edge);
  endtask

  task automatic read_status();
    access(1'b0, 10'd2, 32'd0, -1);
  endtask

  // new staged settings, with every table entry changed
  task automatic stage_settings();
    write_word(10'd3, $urandom());
    write_word(10'd4, $urandom());
    write_word(10'd5, $urandom());
    for (int word = 8; word < 16; word++) begin
      write_word(10'(word), $urandom());
    end
  endtask

  // A 4x4 unit whose first beat transfers at first_edge and whose rate sums
  // complete at done_edge, with the bank taken from its descriptor as in the core.
  task automatic send_unit(input int first_edge, input int done_edge, input logic [7:0] tag);
    fork
      begin
        int sent = 0;
        at_edge(first_edge - 1);
        #1;
        res_valid = 1'b1;
        res_header = {tag, 6'($urandom()), 1'($urandom()), 2'd0, 2'd0};
        res_data = 44'({$urandom(), $urandom()});
        while (sent < 12) begin
          @(posedge clk);
          if (res_ready) begin
            if (sent == 0 && this_edge() != first_edge) begin
              fail("bench", $sformatf("first beat at edge %0d, planned at %0d", this_edge(), first_edge));
            end
            sent++;
            #1;
            res_valid = sent < 12;
            res_header = 19'($urandom());
            res_data = 44'({$urandom(), $urandom()});
          end
        end
      end
      begin
        logic bank;
        at_edge(first_edge + 1);
        bank = unit_descriptor.bank;
        at_edge(done_edge - 1);
        #1;
        rate_done = 1'b1;
        rate_done_bank = bank;
        @(posedge clk);
        #1;
        rate_done = 1'b0;
        rate_done_bank = !bank;
      end
    join
  endtask

  // Case setup and the closing check
  task automatic start_case(input string name);
    @(posedge clk);
    #1;
    checking = 1'b0;
    case_name = name;
    case_count++;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    checking = 1'b1;
  endtask

  // With nothing in flight a commit executes at once, and the staged
  // registers take writes again.
  task automatic check_idle_commit();
    logic [31:0] old_status;
    repeat (4) @(posedge clk);
    if (units.size() != 0) begin
      fail("bench", "units still in flight at the closing check");
    end
    read_status();
    old_status = response_data;
    if (old_status[0]) begin
      fail("idle commit", "COMMIT_PENDING is 1 with no unit in flight");
    end
    commit_at(-1);
    if (response_error) begin
      fail("idle commit", "CTRL write of 1 ended with an error");
    end
    read_status();
    if (response_data[0] || response_data[2] == old_status[2]) begin
      fail("idle commit", $sformatf("STATUS %08h after the commit, %08h before it", response_data, old_status));
    end
    write_word(10'd3, $urandom());
    if (response_error) begin
      fail("idle commit", "LAMBDA write ended with an error");
    end
  endtask

  // Immediate commit: the CTRL write executes offset edges after the first
  // beat of a unit, with bank 1 free. With in_flight, a second commit follows
  // while the unit is in flight and waits for it when it holds the inactive bank.
  task automatic case_immediate(input int offset, input bit in_flight);
    int first_edge;
    int done_edge;
    string name = in_flight ? "immediate and in flight" : "immediate";
    start_case($sformatf("%s d=%0d", name, offset));
    stage_settings();
    first_edge = this_edge() + 12;
    done_edge = first_edge + 100 + $urandom_range(0, 20);
    fork
      send_unit(first_edge, done_edge, 8'(case_count));
      begin
        commit_at(first_edge + offset);
        if (in_flight) begin
          write_word(10'd3, $urandom());
          write_word(10'd8, $urandom());
          commit_at(-1);
          if (this_edge() >= done_edge) begin
            abort("second commit not within the unit");
          end
        end
      end
    join
    check_idle_commit();
  endtask

  // Waiting commit: unit A holds bank 0, a commit executes at once, and a
  // second commit waits for A's rate sums, with settings and CTRL writes
  // refused meanwhile. It executes at the edge after rate_done, offset edges
  // after the first beat of unit B. A third commit executes at the edge after
  // that, and waits while B holds the inactive bank.
  task automatic case_waiting(input int offset);
    int first_a;
    int done_a;
    int waiting_edge;
    int first_b;
    start_case($sformatf("waiting d=%0d", offset));
    stage_settings();
    first_a = this_edge() + 12;
    done_a = first_a + 200 + $urandom_range(0, 20);
    waiting_edge = done_a + 1;
    first_b = waiting_edge - offset;
    fork
      send_unit(first_a, done_a, 8'(2 * case_count));
      send_unit(first_b, first_b + 100 + $urandom_range(0, 20), 8'(2 * case_count + 1));
      begin
        commit_at(first_a + 6);
        stage_settings();
        commit_at(-1);
        read_status();
        write_word(10'd3, $urandom());
        write_word(10'd12, $urandom());
        commit_at(-1);
        if (this_edge() >= done_a) begin
          abort("second commit not within unit A");
        end
        commit_at(waiting_edge + 1);
      end
    join
    check_idle_commit();
  endtask

  initial begin
    errors = 0;
    case_name = "start";
    beats_left = 0;
    units_checked = 0;
    commits_checked = 0;
    case_count = 0;
    handshake_latency = 0;
    checking = 1'b0;
    rst = 1'b1;
    req = 1'b0;
    req_address = '0;
    req_write = 1'b0;
    req_wdata = '0;
    req_strb = '0;
    res_valid = 1'b0;
    res_data = '0;
    res_header = '0;
    rate_done = 1'b0;
    rate_done_bank = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    checking = 1'b1;

    // handshake latency, from req to the executing edge
    write_word(10'd3, 32'h0000_0040);
    if (handshake_latency < 2 || handshake_latency > 8) begin
      abort($sformatf("handshake latency of %0d edges", handshake_latency));
    end

    for (int offset = -3; offset <= 3; offset++) begin
      case_immediate(offset, 1'b0);
      case_immediate(offset, 1'b1);
      case_waiting(offset);
    end

    $display("tb_act_commit_entry: %0d cases, %0d units and %0d commits checked", case_count, units_checked,
             commits_checked);
    if (errors == 0) begin
      $display("PASS tb_act_commit_entry");
    end else begin
      foreach (fired[i]) begin
        $display("tb_act_commit_entry: %s failed %0d times", fired[i], fired_count[fired[i]]);
      end
      $display("FAIL tb_act_commit_entry: %0d failed checks in %0d cases", errors, case_count);
    end
    $finish;
  end

  initial begin
    #(667 * 100000);
    abort("time-out");
  end

endmodule
