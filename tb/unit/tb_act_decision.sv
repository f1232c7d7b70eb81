// Unit testbench of act_decision
module tb_act_decision;

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic        rst;
  logic        rate_valid;
  logic        start;
  logic [39:0] dist_rgb;
  logic [39:0] dist_ycgco;
  logic [19:0] rate_rgb;
  logic [19:0] rate_ycgco;
  logic [15:0] lambda;
  logic [39:0] cost_rgb;
  logic [39:0] cost_ycgco;
  logic        select_ycgco;
  logic        select_valid;

  act_decision dut (.*);

  int errors = 0;
  int checked = 0;
  int ties = 0;
  int chose_ycgco = 0;

  typedef struct {
    longint cost_rgb;
    longint cost_ycgco;
    bit     ycgco;
    int     cycle;
  } result_t;

  result_t expected [$];
  int cycle = 0;

  // Ibisbill-ACT numerics, cost and select
  always @(posedge clk) begin
    result_t want;
    cycle++;
    if (!rst) begin
      if (start) begin
        want.cost_rgb = longint'(dist_rgb) + longint'(lambda) * longint'(rate_rgb);
        want.cost_ycgco = longint'(dist_ycgco) + longint'(lambda) * longint'(rate_ycgco);
        want.ycgco = want.cost_ycgco < want.cost_rgb;
        want.cycle = cycle;
        expected.push_back(want);
      end
      if (select_valid) begin
        if (expected.size() == 0) begin
          errors++;
          $error("select_valid without a start");
        end else begin
          want = expected.pop_front();
          if (longint'(cost_rgb) != want.cost_rgb || longint'(cost_ycgco) != want.cost_ycgco ||
              select_ycgco != want.ycgco) begin
            errors++;
            $error("costs %0d %0d select %0d, expected %0d %0d %0d", cost_rgb, cost_ycgco,
                   select_ycgco, want.cost_rgb, want.cost_ycgco, want.ycgco);
          end
          if (cycle - want.cycle != 1) begin
            errors++;
            $error("select_valid %0d cycles after start", cycle - want.cycle);
          end
          ties += (want.cost_rgb == want.cost_ycgco);
          chose_ycgco += want.ycgco;
          checked++;
        end
      end
    end
  end

  function automatic logic [39:0] distortion(input int kind);
    case (kind)
      0: return 40'd0;
      1: return 40'd12872322048;
      2: return 40'hff_ffff_ffff >> 3;
      default: return 40'({$urandom(), $urandom()}) >> $urandom_range(3, 30);
    endcase
  endfunction

  initial begin
    int mode;
    rst = 1'b1;
    rate_valid = 1'b0;
    start = 1'b0;
    dist_rgb = '0;
    dist_ycgco = '0;
    rate_rgb = '0;
    rate_ycgco = '0;
    lambda = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    for (int n = 0; n < 200000; n++) begin
      mode = $urandom_range(0, 9);
      dist_rgb <= distortion($urandom_range(0, 5));
      rate_rgb <= 20'($urandom());
      lambda <= ($urandom_range(0, 3) == 0) ? 16'hffff : 16'($urandom());
      // equal costs, costs one apart, or the largest inputs
      if (mode == 0) begin
        dist_ycgco <= distortion($urandom_range(0, 5));
        rate_ycgco <= 20'($urandom());
      end else if (mode == 1) begin
        dist_rgb <= 40'd1000;
        dist_ycgco <= 40'd1000;
        rate_rgb <= 20'd77;
        rate_ycgco <= 20'd77;
      end else if (mode == 2) begin
        dist_rgb <= 40'd1001;
        dist_ycgco <= 40'd1000;
        rate_rgb <= 20'd77;
        rate_ycgco <= 20'd77;
      end else if (mode == 3) begin
        dist_rgb <= 40'd1000;
        dist_ycgco <= 40'd1001;
        rate_rgb <= 20'd77;
        rate_ycgco <= 20'd77;
      end else if (mode == 4) begin
        dist_rgb <= 40'd12872322048;
        dist_ycgco <= 40'd12872322048;
        rate_rgb <= 20'hfffff;
        rate_ycgco <= 20'hffffe;
        lambda <= 16'hffff;
      end else begin
        dist_ycgco <= distortion($urandom_range(0, 5));
        rate_ycgco <= 20'($urandom());
      end
      // The rates and lambda come first and stay until the select; the distortion
      // sums follow at least two cycles later.
      rate_valid <= 1'b1;
      @(posedge clk);
      rate_valid <= 1'b0;
      repeat ($urandom_range(2, 4)) @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end

    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d decisions never came out", expected.size());
    end
    $display("tb_act_decision: %0d decisions checked, %0d ties, %0d chose YCgCo-R", checked, ties,
             chose_ycgco);
    if (errors == 0) begin
      $display("PASS tb_act_decision");
    end else begin
      $fatal(1, "FAIL tb_act_decision: %0d errors", errors);
    end
    $finish;
  end

endmodule
