// Runs of the Ibisbill-ACT testbench, included in module ibisbill_act_tb

  // Each random draw is its own statement, so every simulator makes the same stimulus
  function automatic unit_request_t natural_unit(int wlog, int hlog, int row, bit loop);
    bit dst;
    int qp;
    int kind;
    int amplitude;
    dst = random_range(rng_main, 0, 1) == 1;
    qp = random_qp(18, 40);
    kind = random_range(rng_main, 0, 2) == 0 ? P_INDEPENDENT : P_NATURAL;
    amplitude = random_range(rng_main, 20, 600);
    return make_request(wlog, hlog, dst, qp, row, loop, kind, amplitude);
  endfunction

  function automatic unit_request_t random_unit(int largest_log, int row, bit loop);
    int wlog;
    int hlog;
    wlog = random_range(rng_main, 0, largest_log);
    hlog = random_range(rng_main, 0, largest_log);
    return natural_unit(wlog, hlog, row, loop);
  endfunction

  function automatic unit_request_t random_small_unit(bit loop, int row);
    return random_unit(2, row, loop);
  endfunction

  function automatic unit_request_t const_unit(int wlog, int hlog, int qp, int g, int b, int r);
    unit_request_t request;
    request = make_request(wlog, hlog, 1'b0, qp, 0, 1'b0, P_CONST, 0);
    request.g = g;
    request.b = b;
    request.r = r;
    return request;
  endfunction

  function automatic string size_name(int wlog, int hlog);
    return $sformatf("%0dx%0d", 4 << wlog, 4 << hlog);
  endfunction

  // Workload: 32x32 units of two alternating rows in the decision loop

  task automatic test_workload();
    int count;
    int first_id;
    longint span;
    int intervals;
    int unit_cycles;
    count = 8;
    max_cycles = longint'(count + 6) * UNIT_PERIOD;
    first_id = unit_count;
    for (int i = 0; i < count; i++) send(natural_unit(3, 3, i % 2, 1'b1));
    drain();
    for (int i = 0; i < count; i++) begin
      string space;
      space = record_ycgco[first_id + i] ? "YCgCo-R" : "RGB";
      $display("unit %0d row %0d: first beat at %0d, last reconstructed beat %0d cycles later, %s", i, i % 2,
               record_first[first_id + i], record_recon_done[first_id + i] - record_first[first_id + i], space);
    end
    span = record_done[first_id + count - 1] - record_done[first_id + 1];
    intervals = count - 2;
    unit_cycles = int'((span + longint'(intervals) - 1) / longint'(intervals));
    $display("FIGURE unit_cycles %0d", unit_cycles);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // Sizes: every size pair, DST on and off, then a mixed order. Four units of a size give two
  // intervals after the first, one turn of both rows.

  task automatic test_sizes();
    int block_first[16];
    int index;
    int wlog;
    int hlog;
    int first_id;
    longint span;
    max_cycles = 40 * UNIT_PERIOD;
    first_id = unit_count;
    index = 0;
    for (int s = 0; s < 16; s++) begin
      wlog = s / 4;
      hlog = s % 4;
      block_first[s] = first_id + index;
      for (int k = 0; k < 4; k++) begin
        unit_request_t request;
        request = natural_unit(wlog, hlog, index % 2, 1'b1);
        request.dst = k % 2 == 1;
        send(request);
        index++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      send(random_unit(3, index % 2, 1'b1));
      index++;
    end
    drain(30 * UNIT_PERIOD);
    for (int s = 0; s < 16; s++) begin
      span = record_done[block_first[s] + 3] - record_done[block_first[s] + 1];
      $display("RATE %s %0d cycles per unit in the two-row loop", size_name(s / 4, s % 4), int'((span + 1) / 2));
    end
  endtask

  // Extremes: full-scale residuals, QP 0 and 63, wrapped levels, design review R3 and R4

  task automatic test_extremes();
    unit_request_t request;
    int wlog;
    int hlog;
    max_cycles = 40 * UNIT_PERIOD;
    send(const_unit(3, 3, 0, 1023, 1023, 1023));
    send(const_unit(3, 2, 0, -1024, -1024, -1024));
    send(const_unit(2, 3, 63, 1023, -1024, 1023));
    send(make_request(3, 3, 1'b0, 0, 0, 1'b0, P_EXTREME, 0));
    send(make_request(2, 3, 1'b0, 63, 0, 1'b0, P_CHECKER, 0));
    send(make_request(3, 2, 1'b0, 0, 0, 1'b0, P_CHECKER, 0));
    send(make_request(0, 0, 1'b1, 0, 0, 1'b0, P_EXTREME, 0));
    send(make_request(0, 3, 1'b1, 63, 0, 1'b0, P_EXTREME, 0));
    send(make_request(2, 0, 1'b0, 0, 0, 1'b0, P_RANDOM, 0));
    send(const_unit(0, 0, 0, 1023, 1023, 1023));
    send(const_unit(1, 2, 63, -1024, -1024, -1024));

    // QP 62 in RGB, and 62 for Cg and Co with the reset offsets of YCgCo-R (QP 61 and 59)
    send(make_request(3, 3, 1'b0, 62, 0, 1'b0, P_RANDOM, 0));
    send(make_request(2, 1, 1'b1, 61, 0, 1'b0, P_RANDOM, 0));
    send(make_request(1, 3, 1'b0, 59, 0, 1'b0, P_EXTREME, 0));

    // Mostly zero residuals, so most levels take rate table entry 0
    send(make_request(3, 1, 1'b0, 4, 0, 1'b0, P_SPARSE, 1023));
    send(make_request(0, 1, 1'b1, 30, 0, 1'b0, P_SPARSE, 300));

    // R3: R and B at opposite extremes, so Co reaches 2046 and the reconstruction needs 12 bits
    send(const_unit(2, 2, 0, 0, -1023, 1023));
    request = const_unit(1, 1, 1, 0, -1023, 1023);
    request.kind = P_NOISY;
    request.amplitude = 3;
    send(request);
    for (int s = 0; s < 6; s++) begin
      wlog = s % 4;
      hlog = (s * 3) % 4;
      send(r3_unit(wlog, hlog, s % 3, s % 2 == 1));
    end

    // R4: rows and columns of Cg and Co at +-2047 at every size
    for (int s = 0; s < 16; s++) begin
      wlog = s / 4;
      hlog = s % 4;
      request = make_request(wlog, hlog, s % 2 == 1, random_qp(0, 40), 0, 1'b0, P_R4_ROWS, s % 4);
      send(request);
      request = make_request(wlog, hlog, s % 2 == 0, random_qp(0, 40), 0, 1'b0, P_R4_COLS, (s + 1) % 4);
      send(request);
      request = make_request(wlog, hlog, 1'b0, random_qp(0, 40), 0, 1'b0, P_R4_ROWS, 0);
      request.kind = P_CONST;
      r4_pixel(s, request.g, request.b, request.r);
      send(request);
    end
    drain(35 * UNIT_PERIOD);
    $display("units with a level past 16 bits %0d, YCgCo-R units with Y, Cg or Co beyond 11 bits %0d", wrapped_units, r3_units);
    if (wrapped_units == 0) fail("no checked unit had a level past 16 bits");
    if (r3_units == 0) fail("no checked YCgCo-R unit reconstructed Y, Cg or Co beyond 11 bits");
  endtask

  function automatic unit_request_t r3_unit(int wlog, int hlog, int qp, bit dst);
    unit_request_t request;
    request = make_request(wlog, hlog, dst, qp, 0, 1'b0, P_R3, 8);
    return request;
  endfunction

  // Backpressure: holds at chosen beats, random readiness, both links stalled, lvl_ready low for long.
  // Odd seeds take the first four of the eight R11 hold patterns and even seeds the other four.

  task automatic test_backpressure();
    int base_levels;
    int base_recon;
    int recon_beats[8];
    int recon_lengths[8];
    int period;
    int first;
    int j;
    max_cycles = 30 * UNIT_PERIOD;
    period = int'(UNIT_PERIOD);

    // R11: rec_ready low for long and short stretches at many points of each unit's output
    recon_beats = '{0, 255, 1, 128, 200, 64, 254, 37};
    recon_lengths = '{period * 7 / 16, 2, period * 3 / 4, 5, period / 5, 40, period * 9 / 16, 1};
    base_levels = links_done[LINK_LEVELS];
    base_recon = links_done[LINK_RECON];
    ready_percent[LINK_LEVELS] = 60;
    ready_percent[LINK_RECON] = 100;
    first = seed % 2 == 1 ? 0 : 4;
    for (int i = 0; i < 4; i++) begin
      j = first + i;
      add_hold(LINK_RECON, base_recon + i, recon_beats[j], recon_lengths[j]);
      add_hold(LINK_RECON, base_recon + i, (recon_beats[j] + 97) % 256, recon_lengths[(j + 3) % 8]);
      add_hold(LINK_RECON, base_recon + i, (recon_beats[j] + 171) % 256, 3 + 11 * j);
      add_hold(LINK_LEVELS, base_levels + i, j % 2 == 0 ? 0 : 767, 50 + 20 * j);
    end
    for (int i = 0; i < 4; i++) send(natural_unit(3, 3, i % 2, 1'b1));
    drain(30 * UNIT_PERIOD);

    // Random readiness on both links with mixed sizes back to back
    base_levels = links_done[LINK_LEVELS];
    base_recon = links_done[LINK_RECON];
    for (int i = 0; i < 12; i++) begin
      unit_request_t request;
      request = random_unit(3, 0, 1'b0);
      request.gap_percent = i % 3 == 0 ? 30 : 0;
      send(request);
      add_hold(LINK_LEVELS, base_levels + i, 0, 1 + i);
      add_hold(LINK_RECON, base_recon + i, 0, 2 + i);
    end
    for (int phase = 0; phase < 8; phase++) begin
      ready_percent[LINK_LEVELS] = random_range(rng_main, 20, 90);
      ready_percent[LINK_RECON] = random_range(rng_main, 20, 90);
      wait_cycles(period / 4);
      if (phase == 3) begin
        force_low_until[LINK_LEVELS] = cycle + longint'(period / 3);
        force_low_until[LINK_RECON] = cycle + longint'(period / 3);
        wait_cycles(period / 3);
      end
    end
    ready_percent[LINK_LEVELS] = 70;
    ready_percent[LINK_RECON] = 70;
    drain();

    // Directed ready on both links: 1,0,1,0 by cycle, then low in the first cycle of every
    // beat, which stalls a beat that has just passed straight to an idle output and fills
    // the head behind it. In the first unit's output both links are held low long enough
    // to fill every buffer, and the pattern resumes on the full buffers.
    for (int pattern = READY_ALTERNATE; pattern <= READY_LOW_FIRST; pattern++) begin
      ready_pattern[LINK_LEVELS] = pattern;
      ready_pattern[LINK_RECON] = pattern;
      send(natural_unit(3, 3, 0, 1'b0));
      send(natural_unit(1, 2, 0, 1'b0));
      send(natural_unit(3, 3, 1, 1'b0));
      send(natural_unit(0, 0, 1, 1'b0));
      wait_cycles(period * 3 / 2);
      force_low_until[LINK_LEVELS] = cycle + longint'(period / 8);
      force_low_until[LINK_RECON] = cycle + longint'(period / 8);
      drain();
    end
    ready_pattern[LINK_LEVELS] = READY_RANDOM;
    ready_pattern[LINK_RECON] = READY_RANDOM;

    // lvl_ready held low while small units follow a large one
    ready_percent[LINK_LEVELS] = 100;
    ready_percent[LINK_RECON] = 100;
    force_low_until[LINK_LEVELS] = cycle + 3 * UNIT_PERIOD;
    send(natural_unit(3, 3, 0, 1'b0));
    for (int i = 0; i < 6; i++) send(natural_unit(i % 2, (i / 2) % 2, 0, 1'b0));
    drain();
    $display("long reconstruction holds with a unit behind %0d, units that entered with levels stalled %0d",
             long_holds_with_follower[LINK_RECON], entered_levels_stalled);
    if (long_holds_with_follower[LINK_RECON] == 0) fail("no long reconstruction hold had a unit behind it");
    if (entered_levels_stalled == 0) fail("no unit entered while the levels link was stalled");
  endtask

  // Mixed: a 32x32 unit followed by smaller units of the other row (design review R2, R10)

  task automatic mixed_pass(bit loop, bit hold_levels);
    if (hold_levels) force_low_until[LINK_LEVELS] = cycle + 2 * UNIT_PERIOD;
    send(natural_unit(3, 3, 0, loop));
    send(natural_unit(2, 2, 1, loop));
    send(natural_unit(1, 1, 1, loop));
    send(natural_unit(0, 0, 1, loop));
    send(natural_unit(1, 1, 1, loop));
    send(natural_unit(3, 3, 0, loop));
    send(natural_unit(0, 0, 1, loop));
    drain(26 * UNIT_PERIOD);
  endtask

  // Each run takes one pass in the two-row loop and one with lvl_ready held low. Odd seeds pair
  // them one way and even seeds the other, so two runs cover all four combinations.
  task automatic test_mixed();
    max_cycles = 25 * UNIT_PERIOD;
    if (seed % 2 == 1) begin
      mixed_pass(1'b1, 1'b0);
      mixed_pass(1'b0, 1'b1);
    end else begin
      mixed_pass(1'b0, 1'b0);
      mixed_pass(1'b1, 1'b1);
    end
    $display("smaller units that entered while a 32x32 unit was still being sent: %0d", small_behind_large);
    if (small_behind_large == 0) fail("no smaller unit entered behind a 32x32 unit");
  endtask

  // Settings: registers, commits within the stream, a commit while pending, other offsets

  task automatic test_settings();
    logic [11:0] unmapped[8];
    int count;
    int first_id;
    longint target;
    int offset;
    max_cycles = 40 * UNIT_PERIOD;

    // Reset values, unmapped offsets, field masks and byte strobes
    read_all_registers();
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'hFFC, 12'h80C};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i]);
      reg_write(unmapped[i], next_random(rng_main));
    end
    reg_write(REG_LAMBDA, 32'hFFFF_FFFF);
    reg_read(REG_LAMBDA);
    reg_write(REG_QPOFF_RGB, 32'hFFFF_FFFF);
    reg_read(REG_QPOFF_RGB);
    reg_write(REG_LAMBDA, 32'h1234_5678, 4'b0010);
    reg_read(REG_LAMBDA);
    reg_write(REG_QPOFF_YCGCO, 32'h2A2A_2A2A, 4'b0100);
    reg_read(REG_QPOFF_YCGCO);
    reg_write(REG_RATE1 + 12'h8, 32'hA5A5_5A5A, 4'b1001);
    reg_read(REG_RATE1 + 12'h8);
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS);
    reg_write(REG_CTRL, 32'h1, 4'b1110);
    reg_read(REG_STATUS);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_read(REG_STATUS);
    reg_read(REG_CTRL);

    // Back-to-back transfers with apb_psel high from one to the next: writes and reads, and writes
    // read back at once, whole and by byte strobes
    reg_write(REG_LAMBDA, 32'h0000_0123, 4'hF, 1'b1);
    expect_read(REG_LAMBDA, 32'h0000_0123, 1'b1);
    reg_write(REG_QPOFF_RGB, 32'h0001_3F02, 4'hF, 1'b1);
    expect_read(REG_QPOFF_RGB, 32'h0001_3F02, 1'b1);
    expect_read(REG_ID, ID_VALUE, 1'b1);
    reg_read(12'h050, 1'b1);
    reg_write(REG_RATE1 + 12'h8, 32'h1122_3344, 4'hF, 1'b1);
    reg_write(REG_RATE1 + 12'h8, 32'hAABB_CCDD, 4'b0101, 1'b1);
    expect_read(REG_RATE1 + 12'h8, 32'h11BB_33DD, 1'b1);
    reg_write(REG_QPOFF_YCGCO, 32'h0005_0A3C, 4'hF, 1'b1);
    expect_read(REG_QPOFF_YCGCO, 32'h0005_0A3C, 1'b1);
    reg_write(REG_LAMBDA, 32'h0000_BEEF, 4'b0001, 1'b1);
    expect_read(REG_LAMBDA, 32'h0000_01EF, 1'b1);
    reg_write(REG_RATE0, 32'h0403_0201, 4'hF, 1'b1);
    reg_write(REG_CTRL, 32'h1, 4'hF, 1'b1);
    reg_read(REG_STATUS, 1'b1);
    reg_read(REG_RATE0);
    $display("back-to-back APB transfers: write then read %0d (the same register %0d), read then read %0d, write then write %0d, read then write %0d",
             back_to_back[1][0], back_to_back_same, back_to_back[0][0], back_to_back[1][1], back_to_back[0][1]);
    if (back_to_back_same < 5 || back_to_back[0][0] < 3 || back_to_back[1][1] < 2 || back_to_back[0][1] < 3)
      fail("fewer back-to-back APB transfers with apb_psel held high than the sequence makes");
    wait_commit_done();
    read_all_registers();

    // R1: commits at offsets spread over the unit period of the workload stream. Odd and even seeds
    // take alternate twelfths of the period.
    count = 6;
    first_id = unit_count;
    for (int i = 0; i < count; i++) send(natural_unit(3, 3, i % 2, 1'b1));
    for (int i = 0; i < count; i++) begin
      wait (unit_count > first_id + i);
      offset = int'(longint'(2 * i + seed % 2) * UNIT_PERIOD / longint'(2 * count)) + random_range(rng_main, 0, 60);
      target = record_first[first_id + i] + longint'(offset);
      if (i == 3) pending_sequence(first_id + i);
      else begin
        while (cycle < target) @(posedge clk);

        // Staged values wait a while before the commit, and units that enter meanwhile keep the committed ones
        random_settings(i);
        wait_cycles(random_range(rng_main, 0, 600));
        reg_write(REG_CTRL, 32'h1);
        while (pending_state() != PEND_NO) begin
          reg_write(REG_LAMBDA, next_random(rng_main));
          reg_read(REG_STATUS);
          repeat (random_range(rng_main, 0, 3)) @(posedge pclk);
        end
      end
    end
    drain(52 * UNIT_PERIOD);

    // R12: other QP offsets loaded over APB
    reg_write(REG_QPOFF_YCGCO, {8'h00, 2'b00, 6'h3D, 2'b00, 6'h3B, 2'b00, 6'h3B});
    reg_write(REG_QPOFF_RGB, {8'h00, 2'b00, 6'h06, 2'b00, 6'h3D, 2'b00, 6'h02});
    reg_write(REG_CTRL, 32'h1);
    wait_commit_done();
    for (int i = 0; i < 6; i++) send(make_request(i % 4, (i + 1) % 4, i % 2 == 1, 3 + 11 * i % 61, 0, 1'b0, P_NATURAL, 300));
    drain(26 * UNIT_PERIOD);
    reg_write(REG_QPOFF_YCGCO, {8'h00, 2'b00, 6'h00, 2'b00, 6'h20, 2'b00, 6'h1F});
    reg_write(REG_QPOFF_RGB, {8'h00, 2'b00, 6'h20, 2'b00, 6'h1F, 2'b00, 6'h20});
    reg_write(REG_LAMBDA, 32'h0000_0007);
    reg_write(REG_CTRL, 32'h1);
    wait_commit_done();
    for (int i = 0; i < 4; i++) send(make_request(i, 3 - i, 1'b1, 1 + 20 * i, 0, 1'b0, P_NATURAL, 200));
    drain(26 * UNIT_PERIOD);

    // QP clamp: qp + offset at 61, 62 and 63 and past 63 in every component of one color space,
    // while the other space sits near QP 28 and the largest lambda with the reset tables makes
    // its rate lose
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_RATE0 + 12'(4 * i), default_rate_word(i));
      reg_write(REG_RATE1 + 12'(4 * i), default_rate_word(i));
    end
    for (int space = 0; space < 2; space++) begin
      reg_write(space == 1 ? REG_QPOFF_YCGCO : REG_QPOFF_RGB, {8'h00, 2'b00, 6'h03, 2'b00, 6'h01, 2'b00, 6'h02});
      reg_write(space == 1 ? REG_QPOFF_RGB : REG_QPOFF_YCGCO, {8'h00, 2'b00, 6'h20, 2'b00, 6'h20, 2'b00, 6'h20});
      reg_write(REG_LAMBDA, 32'h0000_FFFF);
      reg_write(REG_CTRL, 32'h1);
      wait_commit_done();
      for (int i = 0; i < 6; i++)
        send(make_request(i % 2 == 0 ? 2 : 1, i < 3 ? 2 : 1 - space, i % 2 == 0, 59 + i % 3, 0, 1'b0,
                          i < 3 ? P_EXTREME : P_NATURAL, 1000));
      send(make_request(2, 2, 1'b0, 62 + space, 0, 1'b0, P_RANDOM, 0));
      drain(26 * UNIT_PERIOD);
    end
    foreach (qp_edge_seen[space, comp])
      if (!qp_edge_seen[space][comp])
        fail($sformatf("no unit in color space %0d (1 is YCgCo-R) coded component %0d at QP 62 with a nonzero level",
                       space, comp));
    read_all_registers();
    if (pending_confirmed == 0) fail("no commit was seen pending");
  endtask

  // A commit made pending on purpose: the unit that uses the inactive bank stops in its input
  task automatic pending_sequence(int id);
    wait_commit_done();
    wait (unit_count > id + 1 || (drive_active && drive_beat < 200 && unit_count == id + 1));
    pause_at_beat = 200;
    wait (input_paused);
    random_settings(3);
    reg_write(REG_CTRL, 32'h1);
    wait_commit_done();
    reg_write(REG_LAMBDA, 32'h0000_0055);
    reg_write(REG_CTRL, 32'h1);
    if (pending_state() != PEND_YES) fail("bench: the commit that the paused unit blocks is not seen as pending");
    reg_read(REG_STATUS);
    reg_write(REG_LAMBDA, 32'h0000_0999);
    reg_write(REG_QPOFF_RGB, 32'h0001_0101);
    reg_write(REG_RATE1 + 12'h4, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_LAMBDA);
    reg_read(REG_STATUS);
    pause_at_beat = -1;
    wait_commit_done();
    read_all_registers();
  endtask

  // Resets: each alone and together, at the minimum length, in mid-traffic and at each pclk
  // cycle of an APB transfer, with an access on both sides in the first cycle after

  bit feeder_on = 1'b0;
  int first_cycle_accesses = 0;

  task automatic feeder();
    forever begin
      @(posedge clk);
      if (feeder_on && send_queue.size() < 2) send(random_small_unit(1'b0, 0));
    end
  endtask

  task automatic first_access_after(int kind);
    if (kind == 0) apb_call(1'b1, REG_LAMBDA, next_random(rng_main), 4'hF, 1'b0, 1'b1);
    else begin
      apb_call(1'b0, REG_LAMBDA, 32'h0, 4'h0, 1'b0, 1'b1);
      if (kind == 1 && response_slverr) fail("first access after the APB reset ended with PSLVERR");
    end
  endtask

  // kind: 0 core reset, 1 APB reset, 2 both. An access made during a core reset of the minimum length is still
  // in flight when the reset ends, so access_in_reset is 0 where an access must start in the first cycle after.
  task automatic reset_pulse(int kind, bit access_in_reset = 1'b1);
    realtime length;
    length = kind == 1 ? 4 * pclk_period : core_reset_length();
    if (kind != 1) core_reset_begin();
    if (kind != 0) apb_reset_begin();
    if (kind != 1) send(random_small_unit(1'b0, 0));

    // An access that starts while the core is in reset
    #(1.2 * pclk_period);
    if (kind != 1 && access_in_reset && !request_valid && !server_busy)
      fork
        apb_call(1'b0, REG_LAMBDA, 32'h0, 4'h0, 1'b0, 1'b0);
      join_none
    #(length - 1.2 * pclk_period);
    if (kind != 0) apb_reset_end();
    if (kind != 1) begin
      core_reset_end();

      // The residual driver presents its first beat at once, so it is seen at the first edge after the reset
      residual_kicked = 1'b1;
      -> kick_residual;
    end
  endtask

  task automatic reset_during_access(int kind, int offset, int access);
    bit access_done;
    wait_commit_done();
    access_done = 1'b0;
    fork
      begin
        case (access)
          0: apb_call(1'b1, REG_LAMBDA, next_random(rng_main), 4'hF, 1'b0, 1'b0);
          1: apb_call(1'b1, REG_CTRL, 32'h1, 4'hF, 1'b0, 1'b0);
          default: apb_call(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b0, 1'b0);
        endcase
        access_done = 1'b1;
      end
      begin
        @(negedge pclk);
        #(offset * pclk_period + pclk_period * (0.15 + 0.7 * random_range(rng_main, 0, 99) / 100.0));
        reset_pulse(kind);
        if (access_done && !request_valid && !server_busy) first_cycle_accesses++;
        first_access_after(kind);
      end
    join
    if (kind != 0) begin
      reg_read(REG_LAMBDA);
      reg_read(REG_STATUS);
    end
    wait_cycles(random_range(rng_main, 30, 200));
  endtask

  // Test mode: scan_mode at 1 with scan_en at 0, each reset alone and both in traffic. The links and
  // the APB outputs must be 0 by the second edge, which the synchronizers would not allow.
  task automatic scan_mode_resets();
    @(negedge clk);
    scan_mode = 1'b1;
    core_reset_entry = BYPASS_RESET_ENTRY;
    apb_reset_entry = BYPASS_RESET_ENTRY;
    feeder_on = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      wait_cycles(random_range(rng_main, 100, 300));
      reset_pulse(kind);
      first_access_after(kind);
      reg_read(REG_STATUS);
    end
    feeder_on = 1'b0;
    drain(26 * UNIT_PERIOD);
    @(negedge clk);
    scan_mode = 1'b0;
    core_reset_entry = CORE_RESET_ENTRY;
    apb_reset_entry = APB_RESET_ENTRY;
  endtask

  task automatic test_resets();
    longint start;
    int length;
    int kind;
    max_cycles = 40 * UNIT_PERIOD;
    fork
      feeder();
    join_none

    // Length of one APB access in pclk cycles
    start = pcycle;
    reg_read(REG_ID);
    length = int'(pcycle - start);
    $display("one APB access takes %0d pclk cycles", length);

    // Core reset alone in mid-traffic, with valid held on the residual link through it
    ready_percent[LINK_LEVELS] = 70;
    ready_percent[LINK_RECON] = 70;
    feeder_on = 1'b1;
    wait_cycles(random_range(rng_main, 400, 1500));
    probe_in_reset = 1'b1;
    reset_pulse(0);
    first_access_after(0);
    probe_in_reset = 1'b0;
    read_all_registers();
    wait_cycles(500);

    // Core reset during an output stall (design review R5)
    feeder_on = 1'b0;
    drain(26 * UNIT_PERIOD);
    force_low_until[LINK_LEVELS] = cycle + 100000;
    force_low_until[LINK_RECON] = cycle + 100000;
    send(natural_unit(3, 3, 0, 1'b0));
    send(natural_unit(1, 1, 0, 1'b0));
    wait (lvl_valid === 1'b1 && rec_valid === 1'b1);
    wait_cycles(300);
    reset_pulse(0);
    force_low_until[LINK_LEVELS] = 0;
    force_low_until[LINK_RECON] = 0;
    drain(26 * UNIT_PERIOD);
    read_all_registers();

    // Settings that differ from the reset values, so that the APB reset shows the core keeps them
    random_settings(5);
    reg_write(REG_CTRL, 32'h1);
    wait_commit_done();
    feeder_on = 1'b1;

    // Each reset at each pclk cycle of an APB transfer
    for (kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= length + 1; offset++)
        reset_during_access(kind, offset, (offset + kind) % 3);

    // Resets of random kind at random times in traffic
    for (int i = 0; i < 4; i++) begin
      ready_percent[LINK_LEVELS] = random_range(rng_main, 30, 100);
      ready_percent[LINK_RECON] = random_range(rng_main, 30, 100);
      wait_cycles(random_range(rng_main, 100, 1000));
      kind = random_range(rng_main, 0, 2);
      reset_pulse(kind);
      first_access_after(kind);
    end
    feeder_on = 1'b0;
    ready_percent[LINK_LEVELS] = 100;
    ready_percent[LINK_RECON] = 100;
    drain(26 * UNIT_PERIOD);
    scan_mode_resets();
    read_all_registers();
    $display("APB accesses in the first cycle after a reset %0d, during a core reset %0d, cut by one %0d, just after one %0d",
             first_cycle_accesses, access_classes[ACCESS_ERROR], access_classes[ACCESS_CUT], access_classes[ACCESS_AFTER]);
    if (first_cycle_accesses == 0 || access_classes[ACCESS_ERROR] == 0 || access_classes[ACCESS_CUT] == 0
        || access_classes[ACCESS_AFTER] == 0)
      fail("an APB access case around the resets was not reached");
  endtask

  // Restart: both resets from the start state, then the core reset alone and the APB reset alone, each at its
  // minimum length with a unit in flight. Each is followed by an APB access in its first cycle and a few
  // short units on both links. The gate-level runs start it from random flops and SRAM words.

  int restart_first_accesses = 0;

  task automatic restart_access(int kind);
    if (!request_valid && !server_busy) restart_first_accesses++;
    first_access_after(kind);
  endtask

  task automatic restart_traffic(int count);
    for (int i = 0; i < count; i++) send(random_small_unit(1'b0, 0));
    drain(8 * UNIT_PERIOD);
    read_all_registers();
  endtask

  task automatic test_restart();
    max_cycles = 24 * UNIT_PERIOD;
    ready_percent[LINK_LEVELS] = 80;
    ready_percent[LINK_RECON] = 80;

    // Both resets have just ended
    restart_access(2);
    restart_traffic(3);

    for (int kind = 0; kind < 2; kind++) begin
      send(random_small_unit(1'b0, 0));
      send(random_small_unit(1'b0, 0));
      wait (lvl_valid === 1'b1 || rec_valid === 1'b1);
      wait_cycles(random_range(rng_main, 0, 40));
      reset_pulse(kind, 1'b0);
      restart_access(kind);
      restart_traffic(3);
    end
    $display("APB accesses in the first cycle after a reset %0d of 3", restart_first_accesses);
    if (restart_first_accesses != 3) fail("an APB access did not start in the first cycle after a reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "extremes": test_extremes();
      "backpressure": test_backpressure();
      "mixed": test_mixed();
      "settings": test_settings();
      "resets": test_resets();
      "restart": test_restart();
      default: fail({"unknown test ", test_name});
    endcase
  endtask
