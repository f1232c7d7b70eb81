// Unit testbench of act_sse
module tb_act_sse #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   clear;
  logic                   in_valid;
  logic                   in_last;
  logic [LANES-1:0][10:0] orig_g;
  logic [LANES-1:0][10:0] orig_b;
  logic [LANES-1:0][10:0] orig_r;
  logic [LANES-1:0][10:0] recon_g;
  logic [LANES-1:0][10:0] recon_b;
  logic [LANES-1:0][10:0] recon_r;
  logic [39:0]            sum;
  logic                   sum_valid;

  act_sse #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int units_checked = 0;
  longint expected [$];
  longint running = 0;
  int last_cycle = -10;
  int cycle = 0;

  // Ibisbill-ACT numerics, distortion
  function automatic longint squared_error(input logic [10:0] original, input logic [10:0] recon);
    longint difference = longint'($signed(original)) - longint'($signed(recon));
    return difference * difference;
  endfunction

  always @(posedge clk) begin
    longint want;
    cycle++;
    if (!rst) begin
      if (in_valid) begin
        for (int i = 0; i < LANES; i++) begin
          running += squared_error(orig_g[i], recon_g[i]);
          running += squared_error(orig_b[i], recon_b[i]);
          running += squared_error(orig_r[i], recon_r[i]);
        end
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
          if (cycle - last_cycle != 3) begin
            errors++;
            $error("sum_valid %0d cycles after the last beat", cycle - last_cycle);
          end
          units_checked++;
        end
      end
    end
  end

  function automatic logic [10:0] sample(input int kind);
    case (kind)
      0: return 11'h3ff;
      1: return 11'h400;
      2: return 11'h000;
      3: return 11'h7ff;
      default: return 11'($urandom());
    endcase
  endfunction

  task automatic send_unit(input int beats, input bit early_clear, input bit extreme);
    if (early_clear) begin
      clear <= 1'b1;
      in_valid <= 1'b0;
      @(posedge clk);
      clear <= 1'b0;
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    for (int n = 0; n < beats; n++) begin
      for (int i = 0; i < LANES; i++) begin
        orig_g[i] <= extreme ? 11'h3ff : sample($urandom_range(0, 7));
        orig_b[i] <= extreme ? 11'h400 : sample($urandom_range(0, 7));
        orig_r[i] <= extreme ? 11'h3ff : sample($urandom_range(0, 7));
        recon_g[i] <= extreme ? 11'h400 : sample($urandom_range(0, 7));
        recon_b[i] <= extreme ? 11'h3ff : sample($urandom_range(0, 7));
        recon_r[i] <= extreme ? 11'h400 : sample($urandom_range(0, 7));
      end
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
    orig_g = '0;
    orig_b = '0;
    orig_r = '0;
    recon_g = '0;
    recon_b = '0;
    recon_r = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // a 32x32 unit at the largest error, then random units
    send_unit(256, 1'b0, 1'b1);
    for (int u = 0; u < 400; u++) begin
      send_unit(1 << $urandom_range(2, 8), 1'($urandom()), 1'b0);
    end

    repeat (5) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d units never reported", expected.size());
    end
    $display("tb_act_sse: %0d units checked", units_checked);
    if (errors == 0) begin
      $display("PASS tb_act_sse");
    end else begin
      $fatal(1, "FAIL tb_act_sse: %0d errors", errors);
    end
    $finish;
  end

endmodule
