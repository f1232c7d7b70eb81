// Unit and block scheduling
//
// Units pass every stage in order, so each stage keeps its own position (descriptor slot
// and component) and advances it as blocks leave it. The scheduler issues one command per
// component block to the forward engines once the unit's input is complete, and the same
// block to the inverse engines after it. An inverse engine takes the block's stream
// whenever it is free, and the forward engine's column pass waits for it until then
// (Ibisbill-ACT design review, R10). It also keeps the slot and bank occupancy.
module act_scheduler
  import act_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  descriptor_t slots [8],

  // Unit events
  input  logic        unit_enter,
  input  logic [2:0]  unit_slot,
  input  logic        input_done,
  input  logic [2:0]  input_done_slot,
  input  logic        bank_release,
  input  logic        bank_release_bank,
  input  logic        lvl_sent,
  input  logic        rec_sent,
  output logic [7:0]  slot_busy,
  output logic [1:0]  bank_busy,

  // Forward engine commands
  output logic        fwd_cmd_valid,
  input  logic        fwd_cmd_ready,
  output logic [1:0]  fwd_first_log,
  output logic [1:0]  fwd_second_log,
  output logic        fwd_first_dst,
  output logic        fwd_second_dst,

  // Inverse engine commands
  output logic        inv_cmd_valid,
  input  logic        inv_cmd_ready,
  output logic [1:0]  inv_first_log,
  output logic [1:0]  inv_second_log,
  output logic        inv_first_dst,
  output logic        inv_second_dst,

  // Row-pass feed
  output logic        feed_valid,
  output logic        feed_bank,
  output logic [1:0]  feed_component,
  output logic [7:0]  feed_last,
  input  logic        feed_done,

  // Forward engine output: quantizer settings of the block
  input  logic        fwd_out_fire,
  input  logic        fwd_out_last,
  output logic [5:0]  quant_qp_rgb,
  output logic [5:0]  quant_qp_ycgco,
  output logic        quant_rect,
  output logic [2:0]  quant_half_sum,

  // Quantizer output: the unit and component of the beat
  input  logic        level_fire,
  input  logic        level_last,
  output logic [1:0]  level_component,
  output logic        level_first,
  output logic        level_bank,
  output logic [15:0] level_lambda
);

  logic [4:0] fwd_block;
  logic [4:0] inv_block;
  logic [4:0] feed_block;
  logic [4:0] out_block;
  logic [4:0] level_block;

  // Occupancy
  logic [7:0] lvl_done;
  logic [7:0] rec_done;
  logic [7:0] input_complete;
  logic [2:0] lvl_slot;
  logic [2:0] rec_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 8'd0;
      bank_busy <= 2'd0;
      lvl_done <= 8'd0;
      rec_done <= 8'd0;
      input_complete <= 8'd0;
      lvl_slot <= 3'd0;
      rec_slot <= 3'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (unit_enter && unit_slot == 3'(s)) begin
          slot_busy[s] <= 1'b1;
          lvl_done[s] <= 1'b0;
          rec_done[s] <= 1'b0;
          input_complete[s] <= 1'b0;
        end else begin
          if (lvl_sent && lvl_slot == 3'(s)) begin
            lvl_done[s] <= 1'b1;
          end
          if (rec_sent && rec_slot == 3'(s)) begin
            rec_done[s] <= 1'b1;
          end
          if (lvl_done[s] && rec_done[s]) begin
            slot_busy[s] <= 1'b0;
          end
          if (input_done && input_done_slot == 3'(s)) begin
            input_complete[s] <= 1'b1;
          end else if (fwd_cmd_valid && fwd_cmd_ready && fwd_block == {3'(s), 2'd2}) begin
            input_complete[s] <= 1'b0;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (unit_enter && unit_slot[0] == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_release && bank_release_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
      if (lvl_sent) begin
        lvl_slot <= lvl_slot + 3'd1;
      end
      if (rec_sent) begin
        rec_slot <= rec_slot + 3'd1;
      end
    end
  end

  // Block position of a stage: slot and component
  function automatic logic [4:0] next_block(input logic [4:0] block);
    if (block[1:0] == 2'd2) begin
      return {block[4:2] + 3'd1, 2'd0};
    end
    return {block[4:2], block[1:0] + 2'd1};
  endfunction

  logic        fwd_dst;
  logic        inv_dst;
  logic [3:0]  size_sum;

  logic [1:0] fwd_wlog;
  logic [1:0] fwd_hlog;
  logic [1:0] inv_wlog;
  logic [1:0] inv_hlog;
  logic [1:0] out_wlog;
  logic [1:0] out_hlog;

  assign fwd_wlog = slots[fwd_block[4:2]].wlog;
  assign fwd_hlog = slots[fwd_block[4:2]].hlog;
  assign inv_wlog = slots[inv_block[4:2]].wlog;
  assign inv_hlog = slots[inv_block[4:2]].hlog;
  assign out_wlog = slots[out_block[4:2]].wlog;
  assign out_hlog = slots[out_block[4:2]].hlog;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_block <= 5'd0;
      inv_block <= 5'd0;
      feed_block <= 5'd0;
      out_block <= 5'd0;
      level_block <= 5'd0;
      level_first <= 1'b1;
    end else begin
      if (fwd_cmd_valid && fwd_cmd_ready) begin
        fwd_block <= next_block(fwd_block);
      end
      if (inv_cmd_valid && inv_cmd_ready) begin
        inv_block <= next_block(inv_block);
      end
      if (feed_done) begin
        feed_block <= next_block(feed_block);
      end
      if (fwd_out_fire && fwd_out_last) begin
        out_block <= next_block(out_block);
      end
      if (level_fire) begin
        level_first <= level_last && level_block[1:0] == 2'd2;
        if (level_last) begin
          level_block <= next_block(level_block);
        end
      end
    end
  end

  // Commands: DST-VII only in 4-point dimensions of component 0
  assign fwd_dst = slots[fwd_block[4:2]].dst && fwd_block[1:0] == 2'd0;
  assign inv_dst = slots[inv_block[4:2]].dst && inv_block[1:0] == 2'd0;

  assign fwd_cmd_valid = input_complete[fwd_block[4:2]];
  assign fwd_first_log = fwd_wlog;
  assign fwd_second_log = fwd_hlog;
  assign fwd_first_dst = fwd_dst && fwd_wlog == 2'd0;
  assign fwd_second_dst = fwd_dst && fwd_hlog == 2'd0;

  assign inv_cmd_valid = inv_block != fwd_block;
  assign inv_first_log = inv_hlog;
  assign inv_second_log = inv_wlog;
  assign inv_first_dst = inv_dst && inv_hlog == 2'd0;
  assign inv_second_dst = inv_dst && inv_wlog == 2'd0;

  // Feed follows the forward commands
  assign feed_valid = feed_block != fwd_block;
  assign feed_bank = feed_block[2];
  assign feed_component = feed_block[1:0];
  // Registered: a block ends no sooner than its fourth read, so the feed never
  // meets the previous block's value.
  always_ff @(posedge clk) begin
    feed_last <= block_last(slots[feed_block[4:2]].wlog, slots[feed_block[4:2]].hlog);
  end

  // Quantizer settings of the block leaving the forward engines
  assign size_sum = 4'(out_wlog) + 4'(out_hlog) + 4'd4;
  assign quant_qp_rgb = slots[out_block[4:2]].qp_rgb[out_block[1:0]];
  assign quant_qp_ycgco = slots[out_block[4:2]].qp_ycgco[out_block[1:0]];
  assign quant_rect = size_sum[0];
  assign quant_half_sum = size_sum[3:1];

  assign level_component = level_block[1:0];
  assign level_bank = slots[level_block[4:2]].bank;
  assign level_lambda = slots[level_block[4:2]].lambda;

endmodule
