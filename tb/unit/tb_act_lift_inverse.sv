// Unit testbench of act_lift_inverse
module tb_act_lift_inverse;

  localparam int LANES = 4;

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   en;
  logic                   in_valid;
  logic [LANES-1:0][11:0] y;
  logic [LANES-1:0][11:0] cg;
  logic [LANES-1:0][11:0] co;
  logic                   out_valid;
  logic [LANES-1:0][10:0] g;
  logic [LANES-1:0][10:0] b;
  logic [LANES-1:0][10:0] r;

  act_lift_inverse #(.LANES(LANES)) dut (.*);

  localparam int DEPTH = 1;

  int errors = 0;
  int advances = 0;
  int checked = 0;

  typedef struct {
    longint g [LANES];
    longint b [LANES];
    longint r [LANES];
    int     stamp;
  } result_t;

  result_t expected [$];

  // Ibisbill-ACT numerics, inverse lifting
  function automatic longint clip(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic result_t reference(input logic [LANES-1:0][11:0] luma,
                                        input logic [LANES-1:0][11:0] green_chroma,
                                        input logic [LANES-1:0][11:0] orange_chroma);
    result_t result;
    for (int i = 0; i < LANES; i++) begin
      longint yv = longint'($signed(luma[i]));
      longint cgv = longint'($signed(green_chroma[i]));
      longint cov = longint'($signed(orange_chroma[i]));
      longint t = yv - (cgv >>> 1);
      longint gv = cgv + t;
      longint bv = t - (cov >>> 1);
      longint rv = cov + bv;
      result.g[i] = clip(gv, -1024, 1023);
      result.b[i] = clip(bv, -1024, 1023);
      result.r[i] = clip(rv, -1024, 1023);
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
        want = reference(y, cg, co);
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
          if (longint'($signed(g[i])) != want.g[i] || longint'($signed(b[i])) != want.b[i] ||
              longint'($signed(r[i])) != want.r[i]) begin
            errors++;
            $error("lane %0d: g %0d b %0d r %0d, expected %0d %0d %0d", i, $signed(g[i]),
                   $signed(b[i]), $signed(r[i]), want.g[i], want.b[i], want.r[i]);
          end
        end
        checked++;
      end
    end
  end

  function automatic logic [11:0] sample(input int kind);
    case (kind)
      0: return 12'h7ff;
      1: return 12'h800;
      2: return 12'h000;
      3: return 12'hfff;
      4: return 12'h801;
      5: return 12'(11'($urandom()));
      default: return 12'($urandom());
    endcase
  endfunction

  task automatic send(input logic [LANES-1:0][11:0] luma, input logic [LANES-1:0][11:0] green_chroma,
                      input logic [LANES-1:0][11:0] orange_chroma);
    y <= luma;
    cg <= green_chroma;
    co <= orange_chroma;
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
    logic [LANES-1:0][11:0] luma;
    logic [LANES-1:0][11:0] green_chroma;
    logic [LANES-1:0][11:0] orange_chroma;
    rst = 1'b1;
    en = 1'b0;
    in_valid = 1'b0;
    y = '0;
    cg = '0;
    co = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // every combination of the extremes in one lane
    for (int ky = 0; ky < 6; ky++) begin
      for (int kg = 0; kg < 6; kg++) begin
        for (int ko = 0; ko < 6; ko++) begin
          for (int i = 0; i < LANES; i++) begin
            luma[i] = sample(ky);
            green_chroma[i] = sample(kg);
            orange_chroma[i] = sample(ko);
          end
          send(luma, green_chroma, orange_chroma);
        end
      end
    end

    // random beats
    for (int n = 0; n < 100000; n++) begin
      for (int i = 0; i < LANES; i++) begin
        luma[i] = sample($urandom_range(0, 9));
        green_chroma[i] = sample($urandom_range(0, 9));
        orange_chroma[i] = sample($urandom_range(0, 9));
      end
      send(luma, green_chroma, orange_chroma);
    end

    en <= 1'b1;
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d beats never came out", expected.size());
    end
    $display("tb_act_lift_inverse: %0d beats checked", checked);
    if (errors == 0) begin
      $display("PASS tb_act_lift_inverse");
    end else begin
      $fatal(1, "FAIL tb_act_lift_inverse: %0d errors", errors);
    end
    $finish;
  end

endmodule
