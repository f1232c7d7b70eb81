// Unit testbench of act_quantizer, both color spaces
module tb_act_quantizer #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  always #333 clk = ~clk;

  logic                   rst;
  logic                   en;
  logic                   in_valid;
  logic                   in_last;
  logic [LANES-1:0][15:0] coef;
  logic [5:0]             qp;
  logic                   rect;
  logic [2:0]             half_sum;

  logic                   out_valid [2];
  logic                   out_last [2];
  logic [LANES-1:0][18:0] level_full [2];
  logic [LANES-1:0][15:0] level [2];
  logic [5:0]             out_qp [2];
  logic                   out_rect [2];
  logic [2:0]             out_half_sum [2];

  for (genvar space = 0; space < 2; space++) begin : g_space
    act_quantizer #(.LANES(LANES), .YCGCO(space)) dut (
      .clk         (clk),
      .rst         (rst),
      .en          (en),
      .in_valid    (in_valid),
      .in_last     (in_last),
      .coef        (coef),
      .qp          (qp),
      .rect        (rect),
      .half_sum    (half_sum),
      .out_valid   (out_valid[space]),
      .out_last    (out_last[space]),
      .level_full  (level_full[space]),
      .level       (level[space]),
      .out_qp      (out_qp[space]),
      .out_rect    (out_rect[space]),
      .out_half_sum(out_half_sum[space])
    );
  end

  localparam int DEPTH = 3;

  int errors = 0;
  int advances = 0;
  int checked = 0;
  int wrapped = 0;

  typedef struct {
    longint     level [LANES];
    logic       last;
    logic [5:0] qp;
    logic       rect;
    logic [2:0] half_sum;
    int     stamp;
  } result_t;

  result_t expected [2][$];

  // Ibisbill-ACT numerics, quantizer
  function automatic longint quantize(input longint value, input int qp_value, input int rect_value,
                                      input int half_sum_value, input int ycgco);
    longint scale [2][6] = '{'{26214, 23302, 20560, 18396, 16384, 14564},
                             '{36792, 32768, 29127, 26214, 23302, 20560}};
    int per = qp_value / 6;
    int rem = qp_value % 6;
    int qbits = 14 + per + (5 - half_sum_value) - ycgco;
    longint offset = longint'(171) << (qbits - 9);
    longint magnitude = value < 0 ? -value : value;
    longint quotient = (magnitude * scale[rect_value][rem] + offset) >> qbits;
    return value < 0 ? -quotient : quotient;
  endfunction

  always @(posedge clk) begin
    if (!rst && en) begin
      advances <= advances + 1;
    end
  end

  always @(posedge clk) begin
    result_t want;
    if (!rst && en) begin
      for (int space = 0; space < 2; space++) begin
        if (in_valid) begin
          for (int i = 0; i < LANES; i++) begin
            want.level[i] = quantize(longint'($signed(coef[i])), qp, rect, half_sum, space);
          end
          want.last = in_last;
          want.qp = qp;
          want.rect = rect;
          want.half_sum = half_sum;
          want.stamp = advances;
          expected[space].push_back(want);
        end
        if (out_valid[space]) begin
          want = expected[space].pop_front();
          if (advances - want.stamp != DEPTH) begin
            errors++;
            $error("beat came out after %0d advances, expected %0d", advances - want.stamp, DEPTH);
          end
          for (int i = 0; i < LANES; i++) begin
            if (longint'($signed(level_full[space][i])) != want.level[i] ||
                level[space][i] != 16'(want.level[i])) begin
              errors++;
              $error("space %0d lane %0d: level_full %0d level %0d, expected %0d", space, i,
                     $signed(level_full[space][i]), $signed(level[space][i]), want.level[i]);
            end
            if (want.level[i] > 32767 || want.level[i] < -32768) begin
              wrapped++;
            end
          end
          if (out_last[space] != want.last || out_qp[space] != want.qp ||
              out_rect[space] != want.rect || out_half_sum[space] != want.half_sum) begin
            errors++;
            $error("space %0d: side values %0d %0d %0d %0d, expected %0d %0d %0d %0d", space,
                   out_last[space], out_qp[space], out_rect[space], out_half_sum[space], want.last,
                   want.qp, want.rect, want.half_sum);
          end
          checked++;
        end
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
    coef <= values;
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
    coef = '0;
    qp = '0;
    rect = 1'b0;
    half_sum = 3'd2;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // every qp, rect and size with the extreme coefficients and random ones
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

    // every coefficient at the largest and smallest quantization steps
    for (int value = 0; value < 65536; value += LANES) begin
      for (int i = 0; i < LANES; i++) begin
        values[i] = 16'(value + i);
      end
      send(values, 0, 1, 2, 1'b0);
      send(values, 63, 0, 5, 1'b0);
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
    for (int space = 0; space < 2; space++) begin
      if (expected[space].size() != 0) begin
        errors++;
        $error("space %0d: %0d beats never came out", space, expected[space].size());
      end
    end
    $display("tb_act_quantizer: %0d beats checked, %0d lanes wrapped to 16 bits", checked, wrapped);
    if (errors == 0) begin
      $display("PASS tb_act_quantizer");
    end else begin
      $fatal(1, "FAIL tb_act_quantizer: %0d errors", errors);
    end
    $finish;
  end

endmodule
