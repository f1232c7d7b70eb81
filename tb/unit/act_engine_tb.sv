// Unit testbench of the transform engine: forward RGB, forward YCgCo-R and inverse
`timescale 1ns / 1ps

// One block with its input and the expected output, both in link order
class engine_block;
  int first_log;
  int second_log;
  bit first_dst;
  bit second_dst;
  int data [32][32];
  int expected [32][32];
  int first_accept;
  int last_output;
  int first_output;

  function new(int first_log, int second_log, bit first_dst, bit second_dst);
    this.first_log = first_log;
    this.second_log = second_log;
    this.first_dst = first_dst;
    this.second_dst = second_dst;
    first_accept = -1;
    first_output = -1;
    last_output = -1;
  endfunction

  function int first_length();
    return 4 << first_log;
  endfunction

  function int second_length();
    return 4 << second_log;
  endfunction
endclass

module act_engine_harness #(
  parameter int    LANES = 4,
  parameter bit    INVERSE = 1'b0,
  parameter bit    EXTRA_SHIFT = 1'b0,
  parameter string NAME = "engine"
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   errors
);

  logic                cmd_valid;
  logic                cmd_ready;
  logic [1:0]          cmd_first_log;
  logic [1:0]          cmd_second_log;
  logic                cmd_first_dst;
  logic                cmd_second_dst;
  logic                in_valid;
  logic                in_ready;
  logic [LANES-1:0][15:0] in_data;
  logic                out_valid;
  logic                out_ready;
  logic [LANES-1:0][15:0] out_data;
  logic                out_last;
  logic                busy;

  act_engine #(
    .LANES      (LANES),
    .INVERSE    (INVERSE),
    .EXTRA_SHIFT(EXTRA_SHIFT)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_first_log (cmd_first_log),
    .cmd_second_log(cmd_second_log),
    .cmd_first_dst (cmd_first_dst),
    .cmd_second_dst(cmd_second_dst),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .busy          (busy)
  );

  // ---------------------------------------------------------------------------
  // Reference, from the transform definitions

  function automatic int basis_magnitude(int j);
    int magnitudes [33];
    magnitudes = '{64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
                   61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0};
    return magnitudes[j];
  endfunction

  function automatic int dct32_entry(int k, int n);
    int m;
    m = ((2 * n + 1) * k) % 128;
    if (m > 64) m = 128 - m;
    if (m > 32) return -basis_magnitude(64 - m);
    return basis_magnitude(m);
  endfunction

  // M[k][n] of a length-N transform
  function automatic int matrix_entry(int size_log, bit dst, int k, int n);
    int dst_table [4][4];
    dst_table = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
    if (dst) return dst_table[k][n];
    return dct32_entry(k * (32 >> (size_log + 2)), n);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int wrap16(longint value);
    return int'($signed(16'(value)));
  endfunction

  int range_misses;

  // data[a][n]: first-pass vector a, element n. expected[b][k]: second-pass
  // vector b, output k.
  function automatic void reference(engine_block block);
    int length1;
    int length2;
    longint middle [32][32];
    length1 = block.first_length();
    length2 = block.second_length();
    for (int a = 0; a < length2; a++) begin
      for (int b = 0; b < length1; b++) begin
        longint sum;
        sum = 0;
        for (int n = 0; n < length1; n++) begin
          if (INVERSE) begin
            sum += longint'(matrix_entry(block.first_log, block.first_dst, n, b)) * block.data[a][n];
          end else begin
            sum += longint'(matrix_entry(block.first_log, block.first_dst, b, n)) * block.data[a][n];
          end
        end
        if (INVERSE) begin
          middle[a][b] = clip16(round_shift(sum, 7));
        end else begin
          middle[a][b] = round_shift(sum, block.first_log + 3 + int'(EXTRA_SHIFT));
          if (middle[a][b] > 32767 || middle[a][b] < -32768) range_misses++;
          middle[a][b] = wrap16(middle[a][b]);
        end
      end
    end
    for (int b = 0; b < length1; b++) begin
      for (int k = 0; k < length2; k++) begin
        longint sum;
        sum = 0;
        for (int a = 0; a < length2; a++) begin
          if (INVERSE) begin
            sum += longint'(matrix_entry(block.second_log, block.second_dst, a, k)) * middle[a][b];
          end else begin
            sum += longint'(matrix_entry(block.second_log, block.second_dst, k, a)) * middle[a][b];
          end
        end
        if (INVERSE) begin
          block.expected[b][k] = clip16(round_shift(sum, 10));
        end else begin
          longint value;
          value = round_shift(sum, block.second_log + 8);
          if (value > 32767 || value < -32768) range_misses++;
          block.expected[b][k] = wrap16(value);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus

  engine_block blocks [$];
  int          command_next;
  int          input_block;
  int          input_beat;
  int          output_block;
  int          output_beat;
  int          input_gap;
  int          output_gap;
  int          cycle;

  // Data styles: 0 random full range, 1 constant maximum, 2 constant minimum,
  // 3 alternating rows, 4 alternating columns, 5 checkerboard, 6 small random
  function automatic int sample(int style, int a, int n, int low, int high);
    case (style)
      0: return $urandom_range(high - low) + low;
      1: return high;
      2: return low;
      3: return (a % 2 == 0) ? high : low;
      4: return (n % 2 == 0) ? high : low;
      5: return ((a + n) % 2 == 0) ? high : low;
      default: return int'($urandom_range(64)) - 32;
    endcase
  endfunction

  function automatic void add_block(int first_log, int second_log, bit first_dst, bit second_dst,
                                    int style);
    engine_block block;
    int low;
    int high;
    block = new(first_log, second_log, first_dst, second_dst);
    if (INVERSE) begin
      low = -32768;
      high = 32767;
      if (style == 7) begin
        low = -600;
        high = 600;
        style = 0;
      end
    end else if (EXTRA_SHIFT) begin
      low = -2047;
      high = 2047;
    end else begin
      low = -1024;
      high = 1023;
    end
    for (int a = 0; a < block.second_length(); a++) begin
      for (int n = 0; n < block.first_length(); n++) begin
        block.data[a][n] = sample(style, a, n, low, high);
      end
    end
    reference(block);
    blocks.push_back(block);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Commands, queued as early as the engine takes them
  always @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      command_next <= 0;
    end else begin
      if (!cmd_valid || cmd_ready) begin
        if (command_next < blocks.size()) begin
          cmd_valid <= 1'b1;
          cmd_first_log <= 2'(blocks[command_next].first_log);
          cmd_second_log <= 2'(blocks[command_next].second_log);
          cmd_first_dst <= blocks[command_next].first_dst;
          cmd_second_dst <= blocks[command_next].second_dst;
          command_next <= command_next + 1;
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end
  end

  // Input beats: first-pass vectors one after another, LANES samples a beat
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      input_block <= 0;
      input_beat <= 0;
    end else begin
      int block_index;
      int beat_index;
      block_index = input_block;
      beat_index = input_beat;
      if (in_valid && in_ready) begin
        if (beat_index == 0) blocks[block_index].first_accept = cycle;
        beat_index++;
        if (beat_index == blocks[block_index].first_length() * blocks[block_index].second_length() / LANES) begin
          beat_index = 0;
          block_index++;
        end
      end
      input_block <= block_index;
      input_beat <= beat_index;
      if (block_index < blocks.size() && (!in_valid || in_ready || input_gap == 0)
          && int'($urandom_range(99)) >= input_gap) begin
        int per_vector;
        per_vector = blocks[block_index].first_length() / LANES;
        in_valid <= 1'b1;
        for (int i = 0; i < LANES; i++) begin
          in_data[i] <= 16'(blocks[block_index].data[beat_index / per_vector][LANES * (beat_index % per_vector) + i]);
        end
      end else if (in_ready || block_index >= blocks.size()) begin
        in_valid <= 1'b0;
      end
    end
  end

  // Output check: second-pass vectors one after another
  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
      output_block <= 0;
      output_beat <= 0;
    end else begin
      out_ready <= int'($urandom_range(99)) >= output_gap;
      if (out_valid && out_ready) begin
        engine_block block;
        int per_vector;
        int beats;
        if (output_block >= blocks.size()) begin
          $error("%s: output beat with no block", NAME);
          errors++;
        end else begin
          block = blocks[output_block];
          per_vector = block.second_length() / LANES;
          beats = block.first_length() * per_vector;
          if (output_beat == 0) block.first_output = cycle;
          for (int i = 0; i < LANES; i++) begin
            int expected;
            expected = block.expected[output_beat / per_vector][LANES * (output_beat % per_vector) + i];
            if ($signed(out_data[i]) !== expected) begin
              if (errors < 20) begin
                $display("%s: block %0d (%0dx%0d dst %0d/%0d) beat %0d lane %0d: got %0d expected %0d",
                         NAME, output_block, block.first_length(), block.second_length(),
                         block.first_dst, block.second_dst, output_beat, i, $signed(out_data[i]),
                         expected);
              end
              errors++;
            end
          end
          if (out_last !== (output_beat == beats - 1)) begin
            $display("%s: block %0d beat %0d: out_last %0d", NAME, output_block, output_beat, out_last);
            errors++;
          end
          if (output_beat == beats - 1) begin
            block.last_output = cycle;
            output_block <= output_block + 1;
            output_beat <= 0;
          end else begin
            output_beat <= output_beat + 1;
          end
        end
      end
    end
  end

  task automatic wait_all();
    int limit;
    limit = 0;
    while (output_block < blocks.size() && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (output_block < blocks.size()) begin
      $display("%s: timeout with %0d of %0d blocks out", NAME, output_block, blocks.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  int rate_misses;

  initial begin
    done = 1'b0;
    errors = 0;
    range_misses = 0;
    rate_misses = 0;
    input_gap = 0;
    output_gap = 0;
    @(negedge rst);
    repeat (2) @(posedge clk);

    $display("%s: lanes %0d", NAME, LANES);

    // A 4x4 block first, so that most vector slots are still unknown from
    // reset in a four-state simulation
    add_block(0, 0, 0, 0, 0);
    wait_all();

    // Latency of one block alone, and the command hand-over
    add_block(3, 3, 0, 0, 0);
    wait_all();
    $display("%s: latency 32x32 first input beat to first output beat %0d cycles",
             NAME, blocks[1].first_output - blocks[1].first_accept);

    // Throughput of every size pair with no gaps: five blocks back to back,
    // the interval between the last beats of the fourth and fifth
    for (int first_log = 0; first_log < 4; first_log++) begin
      for (int second_log = 0; second_log < 4; second_log++) begin
        for (int dst_case = 0; dst_case < 4; dst_case++) begin
          bit first_dst;
          bit second_dst;
          int start;
          int ideal;
          int measured;
          first_dst = dst_case[0];
          second_dst = dst_case[1];
          if ((first_dst && first_log != 0) || (second_dst && second_log != 0)) continue;
          start = blocks.size();
          for (int k = 0; k < 5; k++) begin
            add_block(first_log, second_log, first_dst, second_dst, k == 4 ? 0 : (k % 3 == 0 ? 0 : k + 2));
          end
          wait_all();
          ideal = 2 * (4 << first_log) * (4 << second_log) / LANES;
          measured = blocks[start + 4].last_output - blocks[start + 3].last_output;
          $display("%s: first %0d%s second %0d%s cycles per block %0d, ideal %0d%s", NAME,
                   4 << first_log, first_dst ? " DST" : "", 4 << second_log,
                   second_dst ? " DST" : "", measured, ideal, measured == ideal ? "" : " (slower)");
          if (measured != ideal) rate_misses++;
        end
      end
    end

    // Extreme data at every size, back to back
    for (int style = 1; style <= 5; style++) begin
      for (int first_log = 0; first_log < 4; first_log++) begin
        for (int second_log = 0; second_log < 4; second_log++) begin
          add_block(first_log, second_log, 0, 0, style);
          if (first_log == 0) add_block(first_log, second_log, 1, 0, style);
          if (second_log == 0) add_block(first_log, second_log, 0, 1, style);
        end
      end
    end
    wait_all();

    // Mixed sizes with random gaps on both links
    for (int gap_case = 0; gap_case < 4; gap_case++) begin
      input_gap = gap_case == 1 || gap_case == 3 ? 40 : 0;
      output_gap = gap_case >= 2 ? 40 : 0;
      for (int k = 0; k < 40; k++) begin
        int first_log;
        int second_log;
        first_log = $urandom_range(3);
        second_log = $urandom_range(3);
        add_block(first_log, second_log, first_log == 0 && $urandom_range(1) == 1,
                  second_log == 0 && $urandom_range(1) == 1, INVERSE && k % 2 == 0 ? 7 : 0);
      end
      wait_all();
    end

    // Long output stalls
    input_gap = 0;
    output_gap = 95;
    for (int k = 0; k < 6; k++) begin
      add_block($urandom_range(3), $urandom_range(3), 0, 0, 0);
    end
    wait_all();

    if (busy) begin
      $display("%s: busy after the last block", NAME);
      errors++;
    end
    $display("%s: %0d blocks checked, %0d errors, %0d sizes below the ideal rate, %0d values out of 16 bits",
             NAME, blocks.size(), errors, rate_misses, range_misses);
    if (range_misses != 0) errors++;
    done = 1'b1;
  end

endmodule

module act_engine_tb #(
  parameter int LANES = 4
);

  logic clk;
  logic rst;
  logic [2:0] done;
  int errors [3];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

  act_engine_harness #(.LANES(LANES), .INVERSE(1'b0), .EXTRA_SHIFT(1'b0), .NAME("forward_rgb")) u_forward_rgb (
    .clk(clk), .rst(rst), .done(done[0]), .errors(errors[0]));

  act_engine_harness #(.LANES(LANES), .INVERSE(1'b0), .EXTRA_SHIFT(1'b1), .NAME("forward_ycgco")) u_forward_ycgco (
    .clk(clk), .rst(rst), .done(done[1]), .errors(errors[1]));

  act_engine_harness #(.LANES(LANES), .INVERSE(1'b1), .EXTRA_SHIFT(1'b0), .NAME("inverse")) u_inverse (
    .clk(clk), .rst(rst), .done(done[2]), .errors(errors[2]));

  initial begin
    wait (done == 3'b111);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("PASS act_engine_tb");
    end else begin
      $display("FAIL act_engine_tb");
      $error("engine errors");
    end
    $finish;
  end

endmodule
