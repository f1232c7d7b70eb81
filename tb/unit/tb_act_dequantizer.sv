// Unit testbench of act_dequantizer
module tb_act_dequantizer #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   en;
  logic                   in_valid;
  logic                   in_last;
  logic [LANES-1:0][15:0] level;
  logic [5:0]             qp;
  logic                   rect;
  logic [2:0]             half_sum;
  logic                   out_valid;
  logic                   out_last;
  logic [LANES-1:0][15:0] coef;

  act_dequantizer #(.LANES(LANES)) dut (.*);

  localparam int DEPTH = 3;

  int errors = 0;
  int advances = 0;
  int checked = 0;
  int clipped = 0;

  typedef struct {
    longint coef [LANES];
    logic   last;
    int     stamp;
  } result_t;

  result_t expected [$];

  // Ibisbill-ACT numerics, dequantizer
  function automatic longint dequantize(input longint value, input int qp_value, input int rect_value,
                                        input int half_sum_value);
    longint scale [2][6] = '{'{40, 45, 51, 57, 64, 72}, '{57, 64, 72, 80, 90, 102}};
    int per = qp_value / 6;
    int rem = qp_value % 6;
    int shift = 5 + rect_value + half_sum_value;
    longint scaled = (value * 16 * scale[rect_value][rem]) << per;
    longint rounded = (scaled + (longint'(1) << (shift - 1))) >>> shift;
    return rounded > 32767 ? 32767 : (rounded < -32768 ? -32768 : rounded);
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
        for (int i = 0; i < LANES; i++) begin
          want.coef[i] = dequantize(longint'($signed(level[i])), qp, rect, half_sum);
        end
        want.last = in_last;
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
          if (longint'($signed(coef[i])) != want.coef[i]) begin
            errors++;
            $error("lane %0d: coef %0d, expected %0d", i, $signed(coef[i]), want.coef[i]);
          end
          if (want.coef[i] == 32767 || want.coef[i] == -32768) begin
            clipped++;
          end
        end
        if (out_last != want.last) begin
          errors++;
          $error("last %0d, expected %0d", out_last, want.last);
        end
        checked++;
      end
    end
  end

  function automatic logic [15:0] sample(input int kind);
    case (kind)
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h8001;
      3: return 16'h0000;
      4: return 16'h0001;
      5: return 16'hffff;
      6: return 16'($signed(8'($urandom())));
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic send(input logic [LANES-1:0][15:0] values, input int qp_value, input int rect_value,
                      input int half_sum_value, input bit last);
    level <= values;
    qp <= 6'(qp_value);
    rect <= 1'(rect_value);
    half_sum <= 3'(half_sum_value);
    in_last <= last;
    in_valid <= 1'b1;
    do begin
      en <= ($urandom_range(0, 3) != 0);
      @(posedge clk);
    end while (!en);
    in_valid <= 1'b0;
    in_last <= 1'($urandom());
    if ($urandom_range(0, 3) == 0) begin
      en <= 1'b1;
      @(posedge clk);
    end
  endtask

  initial begin
    logic [LANES-1:0][15:0] values;
    rst = 1'b1;
    en = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    level = '0;
    qp = '0;
    rect = 1'b0;
    half_sum = 3'd2;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // every qp, rect and size with the extreme levels and random ones
    for (int qp_value = 0; qp_value < 64; qp_value++) begin
      for (int rect_value = 0; rect_value < 2; rect_value++) begin
        for (int half_sum_value = 2; half_sum_value <= 5; half_sum_value++) begin
          for (int n = 0; n < 40; n++) begin
            for (int i = 0; i < LANES; i++) begin
              values[i] = sample(n < 2 ? (4 * n + i) % 8 : $urandom_range(0, 9));
            end
            send(values, qp_value, rect_value, half_sum_value, n == 39);
          end
        end
      end
    end

    // every level at the widest right shift and the widest left shift
    for (int value = 0; value < 65536; value += LANES) begin
      for (int i = 0; i < LANES; i++) begin
        values[i] = 16'(value + i);
      end
      send(values, 0, 1, 5, 1'b0);
      send(values, 63, 0, 2, 1'b0);
    end

    // random blocks
    for (int n = 0; n < 30000; n++) begin
      for (int i = 0; i < LANES; i++) begin
        values[i] = sample($urandom_range(0, 9));
      end
      send(values, $urandom_range(0, 63), $urandom_range(0, 1), $urandom_range(2, 5),
           1'($urandom()));
    end

    en <= 1'b1;
    repeat (6) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d beats never came out", expected.size());
    end
    $display("tb_act_dequantizer: %0d beats checked, %0d lanes clipped", checked, clipped);
    if (errors == 0) begin
      $display("PASS tb_act_dequantizer");
    end else begin
      $fatal(1, "FAIL tb_act_dequantizer: %0d errors", errors);
    end
    $finish;
  end

endmodule
