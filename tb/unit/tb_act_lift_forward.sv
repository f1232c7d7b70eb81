// Unit testbench of act_lift_forward
module tb_act_lift_forward;

  localparam int LANES = 4;

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   en;
  logic                   in_valid;
  logic [LANES-1:0][10:0] g;
  logic [LANES-1:0][10:0] b;
  logic [LANES-1:0][10:0] r;
  logic                   out_valid;
  logic [LANES-1:0][11:0] y;
  logic [LANES-1:0][11:0] cg;
  logic [LANES-1:0][11:0] co;

  act_lift_forward #(.LANES(LANES)) dut (.*);

  localparam int DEPTH = 1;

  int errors = 0;
  int advances = 0;
  int checked = 0;

  typedef struct {
    longint y [LANES];
    longint cg [LANES];
    longint co [LANES];
    int     stamp;
  } result_t;

  result_t expected [$];

  // Ibisbill-ACT numerics, lifting
  function automatic result_t reference(input logic [LANES-1:0][10:0] green,
                                        input logic [LANES-1:0][10:0] blue,
                                        input logic [LANES-1:0][10:0] red);
    result_t result;
    for (int i = 0; i < LANES; i++) begin
      longint gv = longint'($signed(green[i]));
      longint bv = longint'($signed(blue[i]));
      longint rv = longint'($signed(red[i]));
      longint t;
      result.co[i] = rv - bv;
      t = bv + (result.co[i] >>> 1);
      result.cg[i] = gv - t;
      result.y[i] = t + (result.cg[i] >>> 1);
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (!rst && en) begin
      advances <= advances + 1;
    end
  end

  always @(posedge clk) begin
    result_t want;
    if (!rst && en) begin
      if (in_valid) begin
        want = reference(g, b, r);
        want.stamp = advances;
        expected.push_back(want);
      end
      if (out_valid) begin
        want = expected.pop_front();
        if (advances - want.stamp != DEPTH) begin
          errors++;
          $error("beat came out after %0d advances, expected %0d", advances - want.stamp, DEPTH);
        end
        for (int i = 0; i < LANES; i++) begin
          if (longint'($signed(y[i])) != want.y[i] || longint'($signed(cg[i])) != want.cg[i] ||
              longint'($signed(co[i])) != want.co[i]) begin
            errors++;
            $error("lane %0d: y %0d cg %0d co %0d, expected %0d %0d %0d", i, $signed(y[i]),
                   $signed(cg[i]), $signed(co[i]), want.y[i], want.cg[i], want.co[i]);
          end
        end
        checked++;
      end
    end
  end

  function automatic logic [10:0] sample(input int kind);
    case (kind)
      0: return 11'h3ff;
      1: return 11'h400;
      2: return 11'h000;
      3: return 11'h401;
      default: return 11'($urandom());
    endcase
  endfunction

  task automatic send(input logic [LANES-1:0][10:0] green, input logic [LANES-1:0][10:0] blue,
                      input logic [LANES-1:0][10:0] red);
    g <= green;
    b <= blue;
    r <= red;
    in_valid <= 1'b1;
    do begin
      en <= ($urandom_range(0, 3) != 0);
      @(posedge clk);
    end while (!en);
    in_valid <= 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      en <= 1'b1;
      @(posedge clk);
    end
  endtask

  initial begin
    logic [LANES-1:0][10:0] green;
    logic [LANES-1:0][10:0] blue;
    logic [LANES-1:0][10:0] red;
    rst = 1'b1;
    en = 1'b0;
    in_valid = 1'b0;
    g = '0;
    b = '0;
    r = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // every combination of the extremes in one lane
    for (int kg = 0; kg < 5; kg++) begin
      for (int kb = 0; kb < 5; kb++) begin
        for (int kr = 0; kr < 5; kr++) begin
          for (int i = 0; i < LANES; i++) begin
            green[i] = sample(kg);
            blue[i] = sample(kb);
            red[i] = sample(kr);
          end
          send(green, blue, red);
        end
      end
    end

    // random beats
    for (int n = 0; n < 100000; n++) begin
      for (int i = 0; i < LANES; i++) begin
        green[i] = sample($urandom_range(0, 9));
        blue[i] = sample($urandom_range(0, 9));
        red[i] = sample($urandom_range(0, 9));
      end
      send(green, blue, red);
    end

    en <= 1'b1;
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d beats never came out", expected.size());
    end
    $display("tb_act_lift_forward: %0d beats checked", checked);
    if (errors == 0) begin
      $display("PASS tb_act_lift_forward");
    end else begin
      $fatal(1, "FAIL tb_act_lift_forward: %0d errors", errors);
    end
    $finish;
  end

endmodule
