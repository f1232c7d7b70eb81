// Two-entry queue of color-space selects, one copy per output path
module act_select_queue (
  input  logic clk,
  input  logic rst,
  input  logic reserve,
  input  logic select_valid,
  input  logic select_ycgco,
  input  logic pop,
  output logic can_reserve,
  output logic head_valid,
  output logic head_ycgco
);

  // An entry is reserved before the unit's last inverse row pass starts, so a
  // select always finds room and never replaces one that is still being sent.
  logic [1:0] reserved;
  logic [1:0] filled;
  logic       entry_first;
  logic       entry_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 2'd0;
      filled <= 2'd0;
    end else begin
      reserved <= reserved + reserve - pop;
      filled <= filled + select_valid - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && (filled == 2'd0 || (filled == 2'd1 && pop))) begin
      entry_first <= select_ycgco;
    end else if (pop) begin
      entry_first <= entry_second;
    end
    if (select_valid) begin
      entry_second <= select_ycgco;
    end
  end

  assign can_reserve = reserved != 2'd2;
  assign head_valid = filled != 2'd0;
  assign head_ycgco = entry_first;

  no_overfill: assert property (@(posedge clk) disable iff (rst !== 1'b0) select_valid |-> filled != reserved);
  no_overreserve: assert property (@(posedge clk) disable iff (rst !== 1'b0) reserve |-> reserved != 2'd2);
  no_empty_pop: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> filled != 2'd0);

endmodule
