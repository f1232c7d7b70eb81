// Unit testbench of the APB slave and the register file, on both clocks
module tb_act_register_side;

  // clocks, pclk 10 ns and clk 667 ps, with a random phase between them
  logic pclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #($urandom_range(0, 9999));
    forever #5000 pclk = ~pclk;
  end

  initial begin
    #($urandom_range(0, 666));
    forever begin
      #333 clk = 1'b1;
      #334 clk = 1'b0;
    end
  end

  // resets
  logic rst_n;
  logic presetn;
  logic rst;
  logic prst;

  act_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(1'b0),
    .rst      (rst)
  );

  act_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(1'b0),
    .rst      (prst)
  );

  // APB and the crossing
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        req;
  logic [9:0]  req_address;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        core_in_reset;

  act_apb_slave u_apb_slave (
    .pclk         (pclk),
    .prst         (prst),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_pstrb    (pstrb),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .req          (req),
    .req_address  (req_address),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .ack          (ack),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error),
    .core_in_reset(core_in_reset)
  );

  logic [15:0]           lambda;
  logic [2:0][5:0]       qp_offset_rgb;
  logic [2:0][5:0]       qp_offset_ycgco;
  logic                  active_bank;
  logic                  unit_enter;
  logic                  rate_done;
  logic                  rate_done_bank;
  logic                  table_bank;
  logic [1:0][15:0][7:0] table_entries;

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
    .qp_offset_rgb  (qp_offset_rgb),
    .qp_offset_ycgco(qp_offset_ycgco),
    .active_bank    (active_bank),
    .unit_enter     (unit_enter),
    .rate_done      (rate_done),
    .rate_done_bank (rate_done_bank),
    .table_bank     (table_bank),
    .table_entries  (table_entries)
  );

  int errors = 0;
  int accesses = 0;
  int error_responses = 0;
  int cut_by_core_reset = 0;
  int served_across_core_reset = 0;
  int applied_across_apb_reset = 0;
  int dropped_across_apb_reset = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Reference model of the registers (Ibisbill-ACT registers)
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
  int                    model_use [2];
  logic                  unit_banks [$];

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
    model_use[0] = 0;
    model_use[1] = 0;
    unit_banks.delete();
  endfunction

  function automatic void model_commit();
    model_pending = 1'b0;
    model_lambda = model_staged_lambda;
    model_rgb = model_staged_rgb;
    model_ycgco = model_staged_ycgco;
    model_tables[!model_bank] = model_staged_tables;
    model_bank = !model_bank;
  endfunction

  function automatic bit known(input logic [11:0] address);
    int word = int'(address[11:2]);
    return word <= 5 || (word >= 8 && word <= 15);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    int word = int'(address[11:2]);
    logic [31:0] value = '0;
    case (word)
      0: value = 32'h4143_5401;
      2: value = {29'd0, model_bank, 1'b0, model_pending};
      3: value = {16'd0, model_staged_lambda};
      4: value = {10'd0, model_staged_rgb[2], 2'd0, model_staged_rgb[1], 2'd0, model_staged_rgb[0]};
      5: value = {10'd0, model_staged_ycgco[2], 2'd0, model_staged_ycgco[1], 2'd0, model_staged_ycgco[0]};
      default: begin
        if (word >= 8 && word <= 15) begin
          for (int i = 0; i < 4; i++) begin
            value[8 * i +: 8] = model_staged_tables[(word - 8) / 4][4 * (word % 4) + i];
          end
        end
      end
    endcase
    return value;
  endfunction

  // Returns the expected error of a write and applies it to the model.
  function automatic bit model_write(input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    int word = int'(address[11:2]);
    bit settings = word == 1 || word == 3 || word == 4 || word == 5 || (word >= 8 && word <= 15);
    if (!known(address) || (model_pending && settings)) begin
      return 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        if (word == 3 && i < 2) begin
          model_staged_lambda[8 * i +: 8] = data[8 * i +: 8];
        end
        if (word == 4 && i < 3) begin
          model_staged_rgb[i] = data[8 * i +: 6];
        end
        if (word == 5 && i < 3) begin
          model_staged_ycgco[i] = data[8 * i +: 6];
        end
        if (word >= 8 && word <= 15) begin
          model_staged_tables[(word - 8) / 4][4 * (word % 4) + i] = data[8 * i +: 8];
        end
      end
    end
    if (word == 1 && strobe[0] && data[0]) begin
      if (model_use[!model_bank] == 0) begin
        model_commit();
      end else begin
        model_pending = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // APB master
  // An access ends early, with aborted set, when presetn falls during it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    int cycles = 0;
    aborted = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= write ? strobe : 4'd0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("access to %03h not served after 100 pclk cycles", address));
        $fatal(1, "FAIL tb_act_register_side: the APB slave hangs");
      end
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;
    error_responses += (error && !aborted);
  endtask

  // A checked access against the model, with the model updated.
  task automatic check_read(input logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit expected_error = !known(address);
    logic [31:0] expected = expected_error ? 32'd0 : model_read(address);
    apb_access(1'b0, address, 32'd0, 4'd0, read_data, error, aborted);
    if (error != expected_error || read_data != expected) begin
      fail($sformatf("read %03h: %08h error %0d, expected %08h error %0d", address, read_data, error,
                     expected, expected_error));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit expected_error = model_write(address, data, strobe);
    apb_access(1'b1, address, data, strobe, read_data, error, aborted);
    if (error != expected_error || read_data != 32'd0) begin
      fail($sformatf("write %03h %08h/%h: error %0d prdata %08h, expected error %0d", address, data,
                     strobe, error, read_data, expected_error));
    end
  endtask

  // committed values at the datapath ports
  task automatic check_outputs(input string where);
    if (lambda != model_lambda || qp_offset_rgb != model_rgb || qp_offset_ycgco != model_ycgco ||
        active_bank != model_bank) begin
      fail($sformatf("%s: lambda %h offsets %h %h bank %0d, expected %h %h %h %0d", where, lambda,
                     qp_offset_rgb, qp_offset_ycgco, active_bank, model_lambda, model_rgb,
                     model_ycgco, model_bank));
    end
    for (int b = 0; b < 2; b++) begin
      table_bank <= 1'(b);
      @(posedge clk);
      #1;
      if (table_entries != model_tables[b]) begin
        fail($sformatf("%s: tables of bank %0d differ", where, b));
      end
    end
  endtask

  // units entering and finishing their rate sums
  task automatic enter_unit();
    @(posedge clk);
    unit_enter <= 1'b1;
    @(posedge clk);
    unit_enter <= 1'b0;
    model_use[model_bank]++;
    unit_banks.push_back(model_bank);
  endtask

  task automatic finish_unit();
    logic bank = unit_banks.pop_front();
    @(posedge clk);
    rate_done <= 1'b1;
    rate_done_bank <= bank;
    @(posedge clk);
    rate_done <= 1'b0;
    rate_done_bank <= 1'($urandom());
    model_use[bank]--;
    if (model_pending && model_use[!model_bank] == 0) begin
      model_commit();
    end
    repeat (2) @(posedge clk);
  endtask

  // resets at their minimum length, 4 pclk cycles
  task automatic pulse_core_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    model_reset();
  endtask

  // Nothing leaves the APB slave from the first pclk edge of its reset on.
  // Before its first reset the slave starts from a random state.
  logic prst_before = 1'b0;
  logic slave_reset_seen = 1'b0;

  always @(posedge pclk) begin
    prst_before <= prst;
    if (prst && prst_before) begin
      slave_reset_seen <= 1'b1;
      if (pready || pslverr || prdata != 32'd0) begin
        fail("APB outputs not 0 during the APB reset");
      end
    end
    if (slave_reset_seen && pslverr && !pready) begin
      fail("PSLVERR without PREADY");
    end
  end

  // tests
  logic [11:0] registers [14] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h020,
                                  12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c};
  logic [11:0] unknown [8] = '{12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc,
                               12'h3c0};

  task automatic read_all();
    foreach (registers[i]) begin
      check_read(registers[i]);
    end
  endtask

  task automatic test_reset_values();
    read_all();
    foreach (unknown[i]) begin
      check_read(unknown[i]);
      check_write(unknown[i], $urandom(), 4'hf);
    end
    // byte address bits are ignored
    check_read(12'h00d);
    check_read(12'h017);
    check_outputs("after reset");
  endtask

  task automatic test_writes();
    // every register with every strobe pattern, unused bits set
    for (int n = 0; n < 200; n++) begin
      check_write(registers[$urandom_range(3, 13)], $urandom(), 4'($urandom()));
    end
    check_write(12'h000, 32'hffff_ffff, 4'hf);
    check_write(12'h008, 32'hffff_ffff, 4'hf);
    check_write(12'h004, 32'hffff_fffe, 4'hf);
    check_write(12'h004, 32'h0000_0001, 4'he);
    read_all();
    check_outputs("after staged writes");
  endtask

  task automatic test_commits();
    // a commit with the inactive bank free executes before PREADY
    check_write(12'h00c, 32'h0000_1234, 4'hf);
    check_write(12'h004, 32'h1, 4'h1);
    check_outputs("at the first commit");
    read_all();

    // units on the old bank hold the next commit back
    enter_unit();
    enter_unit();
    check_write(12'h00c, 32'h0000_beef, 4'h3);
    check_write(12'h004, 32'h1, 4'h1);
    enter_unit();
    check_write(12'h004, 32'h1, 4'h1);
    check_write(12'h00c, 32'h0000_5555, 4'h3);
    check_write(12'h010, 32'h0000_5555, 4'h7);
    check_write(12'h024, 32'h5555_5555, 4'hf);
    check_write(12'h03c, 32'h5555_5555, 4'hf);
    check_write(12'h000, 32'h5555_5555, 4'hf);
    check_write(12'h008, 32'h5555_5555, 4'hf);
    read_all();
    check_outputs("while pending");
    for (int n = 0; n < 3; n++) begin
      finish_unit();
      check_outputs("as units finish");
      read_all();
    end
    if (model_pending) begin
      fail("the model still has a commit pending");
    end
  endtask

  task automatic test_random(input int count);
    for (int n = 0; n < count; n++) begin
      int action = $urandom_range(0, 19);
      if (action < 6) begin
        check_read(registers[$urandom_range(0, 13)]);
      end else if (action < 12) begin
        check_write(registers[$urandom_range(3, 13)], $urandom(), 4'($urandom()));
      end else if (action < 14) begin
        check_write(12'h004, 32'h1, 4'h1);
      end else if (action < 16 && unit_banks.size() < 8) begin
        enter_unit();
      end else if (action < 18 && unit_banks.size() > 0) begin
        finish_unit();
      end else if (action == 18) begin
        check_read(unknown[$urandom_range(0, 7)]);
      end else begin
        check_outputs("random sequence");
      end
      // back-to-back accesses, or a few idle cycles
      if ($urandom_range(0, 1) == 0) begin
        repeat ($urandom_range(1, 4)) @(posedge pclk);
      end
    end
  endtask

  // A core reset at every clk cycle of a write and of a read. The write is
  // either cut (PSLVERR) or served, and cleared by the reset in both cases.
  task automatic test_core_reset_in_handshake();
    for (int delay = 0; delay < 90; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] read_data;
        bit error;
        bit aborted;
        logic [31:0] expected = model_read(12'h00c);
        fork
          apb_access(kind == 0, 12'h00c, 32'h0000_7777, 4'hf, read_data, error, aborted);
          begin
            repeat (delay) @(posedge clk);
            rst_n <= 1'b0;
            repeat (4) @(posedge pclk);
            rst_n <= 1'b1;
          end
        join
        if (error) begin
          cut_by_core_reset++;
          if (read_data != 32'd0) begin
            fail("PRDATA not 0 with PSLVERR");
          end
        end else begin
          served_across_core_reset++;
          if (kind == 1 && read_data != expected) begin
            fail($sformatf("read across a core reset gave %08h, expected %08h", read_data, expected));
          end
        end
        model_reset();
        // an access 3 pclk cycles new_value rst_n rises is served normally
        repeat (3) @(posedge pclk);
        check_read(12'h00c);
        check_outputs("after a core reset in a handshake");
      end
    end
  endtask

  // An access started k pclk cycles new_value rst_n rises. From 3 on it must be
  // served; old_value that it may end with PSLVERR, and then has no effect.
  task automatic test_access_after_core_reset();
    for (int k = 0; k < 6; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] read_data;
        bit error;
        bit aborted;
        rst_n <= 1'b0;
        repeat (4) @(posedge pclk);
        rst_n <= 1'b1;
        model_reset();
        repeat (k) @(posedge pclk);
        apb_access(kind == 0, 12'h00c, 32'h0000_4321, 4'hf, read_data, error, aborted);
        if (error && k >= 3) begin
          fail($sformatf("access %0d pclk cycles after the core reset ended with PSLVERR", k));
        end
        if (!error && kind == 0) begin
          void'(model_write(12'h00c, 32'h0000_4321, 4'hf));
        end
        if (!error && kind == 1 && read_data != model_read(12'h00c)) begin
          fail($sformatf("read %0d pclk cycles after the core reset gave %08h", k, read_data));
        end
        check_read(12'h00c);
      end
    end
  endtask

  // An access while the core is held in reset ends with PSLVERR.
  task automatic test_access_in_core_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    rst_n <= 1'b0;
    repeat (4) @(posedge pclk);
    for (int kind = 0; kind < 2; kind++) begin
      apb_access(kind == 0, 12'h00c, 32'h0000_aaaa, 4'hf, read_data, error, aborted);
      if (!error || read_data != 32'd0) begin
        fail("access during a core reset did not end with PSLVERR");
      end
    end
    if (ack || lambda != 16'h0040 || active_bank) begin
      fail("register file not in reset");
    end
    rst_n <= 1'b1;
    model_reset();
    repeat (3) @(posedge pclk);
    read_all();
  endtask

  // An APB reset at every clk cycle of a write. The write is applied once or
  // not at all, and the first access new_value presetn rises is served.
  task automatic test_apb_reset_in_handshake();
    for (int delay = 0; delay < 90; delay++) begin
      logic [31:0] read_data;
      bit error;
      bit aborted;
      logic [15:0] old_value = model_staged_lambda;
      logic [15:0] new_value = 16'(delay * 321 + 1);
      fork
        apb_access(1'b1, 12'h00c, {16'd0, new_value}, 4'hf, read_data, error, aborted);
        begin
          repeat (delay) @(posedge clk);
          presetn <= 1'b0;
          repeat (4) @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      if (!aborted) begin
        // the write ended old_value the reset; wait for the reset to pass
        wait (presetn);
        if (error) begin
          fail("write before an APB reset ended with PSLVERR");
        end
      end
      apb_access(1'b0, 12'h00c, 32'd0, 4'd0, read_data, error, aborted);
      if (error || (read_data[15:0] != old_value && read_data[15:0] != new_value)) begin
        fail($sformatf("first read after an APB reset: %08h error %0d, expected %04h or %04h",
                       read_data, error, old_value, new_value));
      end
      if (read_data[15:0] == new_value && new_value != old_value) begin
        applied_across_apb_reset++;
      end else begin
        dropped_across_apb_reset++;
      end
      model_staged_lambda = read_data[15:0];
      check_read(12'h00c);
    end
  endtask

  // Both resets together, in a handshake, then normal service.
  task automatic test_both_resets();
    for (int delay = 0; delay < 60; delay += 7) begin
      logic [31:0] read_data;
      bit error;
      bit aborted;
      fork
        apb_access(1'b1, 12'h010, 32'h0001_0101, 4'hf, read_data, error, aborted);
        begin
          repeat (delay) @(posedge clk);
          presetn <= 1'b0;
          rst_n <= 1'b0;
          repeat (4) @(posedge pclk);
          presetn <= 1'b1;
          rst_n <= 1'b1;
        end
      join
      wait (presetn);
      model_reset();
      repeat (3) @(posedge pclk);
      read_all();
      check_outputs("after both resets");
    end
  endtask

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    unit_enter = 1'b0;
    rate_done = 1'b0;
    rate_done_bank = 1'b0;
    table_bank = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    model_reset();
    repeat (3) @(posedge pclk);

    test_reset_values();
    test_writes();
    test_commits();
    test_random(3000);
    test_access_in_core_reset();
    test_core_reset_in_handshake();
    test_access_after_core_reset();
    test_apb_reset_in_handshake();
    test_both_resets();
    test_random(1000);

    $display("tb_act_register_side: %0d accesses checked, %0d ended with PSLVERR", accesses,
             error_responses);
    $display("tb_act_register_side: core reset in a handshake: %0d cut, %0d served",
             cut_by_core_reset, served_across_core_reset);
    $display("tb_act_register_side: APB reset in a write: %0d applied, %0d dropped",
             applied_across_apb_reset, dropped_across_apb_reset);
    if (errors == 0) begin
      $display("PASS tb_act_register_side");
    end else begin
      $fatal(1, "FAIL tb_act_register_side: %0d errors", errors);
    end
    $finish;
  end

endmodule
