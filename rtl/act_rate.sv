// Table-based rate estimate of one unit's levels
module act_rate #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic                      table_select,
  input  logic [LANES-1:0][15:0]    level,
  input  logic [1:0][15:0][7:0]     table_entries,
  output logic [19:0]               sum,
  output logic                      sum_valid
);

  // table lookup of min(|L|, 15)
  logic [3:0]             index [LANES];
  logic [LANES-1:0][7:0]  entry_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if ($signed(level[i]) > 16'sd14 || $signed(level[i]) < -16'sd14) begin
        index[i] = 4'd15;
      end else if (level[i][15]) begin
        index[i] = 4'(-level[i]);
      end else begin
        index[i] = level[i][3:0];
      end
      entry_next[i] = table_entries[table_select][index[i]];
    end
  end

  logic                  valid_1;
  logic                  last_1;
  logic                  clear_1;
  logic [LANES-1:0][7:0] entry_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      clear_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      clear_1 <= clear;
    end
  end

  always_ff @(posedge clk) begin
    last_1 <= in_last;
    entry_1 <= entry_next;
  end

  // accumulate
  logic [9:0]  beat_sum;
  logic [19:0] total;
  logic [19:0] total_base;

  always_comb begin
    beat_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_sum = beat_sum + 10'(entry_1[i]);
    end
  end

  // The clear travels with the beats, so it zeroes the total just before the
  // first beat of the next unit is added and never cuts short the current one.
  assign total_base = clear_1 ? 20'd0 : total;

  always_ff @(posedge clk) begin
    if (clear_1 || valid_1) begin
      total <= total_base + (valid_1 ? 20'(beat_sum) : 20'd0);
    end
  end

  // The sum is held from the last beat of a unit to the last beat of the
  // next, because the decision can come after the next unit's levels start.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_1 & last_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1 && last_1) begin
      sum <= total_base + 20'(beat_sum);
    end
  end

endmodule
