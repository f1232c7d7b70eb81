// Residual input packer
//
// The packer accepts G, B and R beats of four pixels, captures the unit header and the
// settings that the unit takes with its first beat, and writes four pixel words into the
// unit's original bank with the R beat. A unit enters only when its descriptor slot and
// its original bank are free, and res_ready is a flop computed one cycle ahead.
module act_input_packer
  import act_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Residual link
  input  logic                 res_valid,
  output logic                 res_ready,
  input  logic [43:0]          res_data,
  input  logic [18:0]          res_header,

  // Committed settings
  input  logic [15:0]          lambda,
  input  logic [2:0][5:0]      qpoff_rgb,
  input  logic [2:0][5:0]      qpoff_ycgco,
  input  logic                 active_bank,

  // Occupancy
  input  logic [7:0]           slot_busy,
  input  logic [1:0]           bank_busy,

  // Unit events
  output logic                 unit_enter,
  output logic [2:0]           unit_slot,
  output descriptor_t          unit_descriptor,
  output logic                 input_done,
  output logic [2:0]           input_done_slot,

  // Original store write port
  output logic                 orig_write,
  output logic                 orig_bank,
  output logic [7:0]           orig_addr,
  output logic [3:0][33:0]     orig_wdata
);

  logic        in_unit;
  logic [2:0]  slot;
  logic [1:0]  component;
  logic [7:0]  group;
  logic [7:0]  group_last;
  logic [43:0] held_green;
  logic [43:0] held_blue;
  logic [43:0] held_red;
  logic        accept;
  logic        first_beat;
  logic        last_beat;
  logic        in_unit_next;
  logic [2:0]  slot_next;
  logic        can_start_next;

  assign accept = res_valid & res_ready;
  assign first_beat = accept & ~in_unit;
  // A unit has at least four groups, so its first beat is never its last.
  assign last_beat = accept && in_unit && component == 2'd2 && group == group_last;

  // Beat position
  always_ff @(posedge clk) begin
    if (rst) begin
      in_unit <= 1'b0;
      slot <= 3'd0;
      component <= 2'd0;
      group <= 8'd0;
      group_last <= 8'd0;
    end else if (accept) begin
      if (first_beat) begin
        group_last <= block_last(res_header[1:0], res_header[3:2]);
      end
      if (last_beat) begin
        in_unit <= 1'b0;
        slot <= slot + 3'd1;
        component <= 2'd0;
        group <= 8'd0;
      end else begin
        in_unit <= 1'b1;
        if (component == 2'd2) begin
          component <= 2'd0;
          group <= group + 8'd1;
        end else begin
          component <= component + 2'd1;
        end
      end
    end
  end

  // Ready for the next cycle
  assign in_unit_next = accept ? ~last_beat : in_unit;
  assign slot_next = accept && last_beat ? slot + 3'd1 : slot;
  assign can_start_next = ~slot_busy[slot_next] & ~bank_busy[slot_next[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= in_unit_next | can_start_next;
    end
  end

  // Header and settings
  function automatic logic [5:0] qp_clamp(input logic [5:0] qp, input logic [5:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, qp}) + $signed({{2{offset[5]}}, offset});
    if (sum < 0) begin
      return 6'd0;
    end
    if (sum > 63) begin
      return 6'd63;
    end
    return sum[5:0];
  endfunction

  // The header and the settings the unit takes are registered with its first
  // beat, and the descriptor is written a cycle later, because the residual port
  // leaves too little of the cycle for the QP clamp and the slot decode.
  logic [18:0]      header_held;
  logic [2:0][5:0]  offset_rgb_held;
  logic [2:0][5:0]  offset_ycgco_held;
  logic [15:0]      lambda_held;
  logic             bank_held;
  logic [2:0]       slot_held;
  logic             enter_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      enter_held <= 1'b0;
    end else begin
      enter_held <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      header_held <= res_header;
      offset_rgb_held <= qpoff_rgb;
      offset_ycgco_held <= qpoff_ycgco;
      lambda_held <= lambda;
      bank_held <= active_bank;
      slot_held <= slot;
    end
  end

  always_comb begin
    unit_descriptor.wlog = header_held[1:0];
    unit_descriptor.hlog = header_held[3:2];
    unit_descriptor.dst = header_held[4];
    unit_descriptor.tag = header_held[18:11];
    for (int c = 0; c < 3; c++) begin
      unit_descriptor.qp_rgb[c] = qp_clamp(header_held[10:5], offset_rgb_held[c]);
      unit_descriptor.qp_ycgco[c] = qp_clamp(header_held[10:5], offset_ycgco_held[c]);
    end
    unit_descriptor.lambda = lambda_held;
    unit_descriptor.bank = bank_held;
  end

  assign unit_enter = enter_held;
  assign unit_slot = slot_held;

  // Pixel words
  // The words are written a cycle after the R beat, from the three beat registers,
  // because the residual port leaves too little of the cycle for a wire across the
  // block. The next G beat is taken no sooner than that cycle's edge.
  always_ff @(posedge clk) begin
    if (accept && component == 2'd0) begin
      held_green <= res_data;
    end
    if (accept && component == 2'd1) begin
      held_blue <= res_data;
    end
    if (accept && component == 2'd2) begin
      held_red <= res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_write <= 1'b0;
      input_done <= 1'b0;
    end else begin
      orig_write <= accept && component == 2'd2;
      input_done <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && component == 2'd2) begin
      orig_bank <= slot[0];
      orig_addr <= group;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      orig_wdata[i] = {1'b0, held_red[11*i +: 11], held_blue[11*i +: 11], held_green[11*i +: 11]};
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      input_done_slot <= slot;
    end
  end

endmodule
