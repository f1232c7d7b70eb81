// Unit testbench of act_rate
module tb_act_rate #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   clear;
  logic                   in_valid;
  logic                   in_last;
  logic                   table_select;
  logic [LANES-1:0][15:0] level;
  logic [1:0][15:0][7:0]  table_entries;
  logic [19:0]            sum;
  logic                   sum_valid;

  act_rate #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int units_checked = 0;
  longint expected [$];
  longint running = 0;
  longint reported = -1;
  int last_cycle = -10;
  int cycle = 0;

  // Ibisbill-ACT numerics, rate
  function automatic longint beat_rate(input logic [LANES-1:0][15:0] values, input logic select,
                                       input logic [1:0][15:0][7:0] entries);
    longint total = 0;
    for (int i = 0; i < LANES; i++) begin
      longint value = longint'($signed(values[i]));
      longint magnitude = value < 0 ? -value : value;
      total += longint'(entries[select][magnitude > 15 ? 15 : magnitude]);
    end
    return total;
  endfunction

  always @(posedge clk) begin
    longint want;
    cycle++;
    if (!rst) begin
      if (in_valid) begin
        running += beat_rate(level, table_select, table_entries);
        if (in_last) begin
          expected.push_back(running);
          running = 0;
          last_cycle = cycle;
        end
      end
      if (sum_valid) begin
        if (expected.size() == 0) begin
          errors++;
          $error("sum_valid without a unit");
        end else begin
          want = expected.pop_front();
          if (longint'(sum) != want) begin
            errors++;
            $error("sum %0d, expected %0d", sum, want);
          end
          if (cycle - last_cycle != 2) begin
            errors++;
            $error("sum_valid %0d cycles after the last beat", cycle - last_cycle);
          end
          reported = want;
          units_checked++;
        end
      end else if (reported >= 0 && longint'(sum) != reported) begin
        errors++;
        $error("sum changed to %0d between units", sum);
      end
    end
  end

  function automatic logic [15:0] sample(input int kind);
    case (kind)
      0: return 16'd14;
      1: return 16'd15;
      2: return 16'd16;
      3: return -16'd14;
      4: return -16'd15;
      5: return -16'd16;
      6: return 16'h8000;
      7: return 16'h7fff;
      8: return 16'h0000;
      9: return 16'h8001;
      10, 11, 12: return 16'($urandom_range(0, 40) - 20);
      default: return 16'($urandom());
    endcase
  endfunction

  // One unit of beats, with the clear on its first beat or in an idle cycle before it.
  task automatic send_unit(input int beats, input bit early_clear);
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < 16; e++) begin
        table_entries[k][e] <= 8'($urandom());
      end
    end
    if (early_clear) begin
      clear <= 1'b1;
      in_valid <= 1'b0;
      @(posedge clk);
      clear <= 1'b0;
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    for (int n = 0; n < beats; n++) begin
      for (int i = 0; i < LANES; i++) begin
        level[i] <= sample($urandom_range(0, 15));
      end
      table_select <= 1'($urandom());
      clear <= (n == 0) && !early_clear;
      in_last <= (n == beats - 1);
      in_valid <= 1'b1;
      @(posedge clk);
      clear <= 1'b0;
      in_valid <= 1'b0;
      in_last <= 1'($urandom());
      if ($urandom_range(0, 4) == 0) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
    end
  endtask

  initial begin
    rst = 1'b1;
    clear = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    table_select = 1'b0;
    level = '0;
    table_entries = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // a 32x32 unit with every entry at its largest, then random units
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < 16; e++) begin
        table_entries[k][e] <= 8'hff;
      end
    end
    for (int n = 0; n < 768; n++) begin
      level <= {LANES{16'h7fff}};
      in_valid <= 1'b1;
      clear <= (n == 0);
      in_last <= (n == 767);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_last <= 1'b0;
    clear <= 1'b0;

    for (int u = 0; u < 400; u++) begin
      send_unit(3 * 4 * (1 << $urandom_range(0, 6)), 1'($urandom()));
    end

    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d units never reported", expected.size());
    end
    $display("tb_act_rate: %0d units checked", units_checked);
    if (errors == 0) begin
      $display("PASS tb_act_rate");
    end else begin
      $fatal(1, "FAIL tb_act_rate: %0d errors", errors);
    end
    $finish;
  end

endmodule
