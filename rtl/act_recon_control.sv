// Reconstruction store control, distortion feed and reconstruction read path
//
// Both stores hold a ring of 1,024 words, where a unit takes one region of whole groups
// (12 samples, four words in macros 0 to 3) for each component and a 32x32 unit keeps the
// last beat of each component in registers. Components 0 and 1 are written a group at a
// time, never past a word that the previous unit's output has not read yet (Ibisbill-ACT
// design review, R11). In the last row pass and in the output every macro is busy in every
// beat, on a fixed rotation that reads components 1 and 2 one and two beats ahead and
// writes component 2 of the last pass in the free slots. The first beat of the last pass,
// which feeds both distortion sums in RGB, is kept so that the output starts right after
// the select.
module act_recon_control
  import act_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  descriptor_t            slots [8],

  // Inverse engines, second-pass output
  input  logic                   inv_valid_rgb,
  input  logic                   inv_valid_ycgco,
  input  logic [3:0][15:0]       inv_data_rgb,
  input  logic [3:0][15:0]       inv_data_ycgco,
  output logic                   inv_ready,

  // Stores
  output logic [3:0]             store_ce,
  output logic [3:0]             store_we,
  output logic [3:0][7:0]        store_row,
  output logic [3:0][35:0]       store_wdata_rgb,
  output logic [3:0][35:0]       store_wdata_ycgco,
  output logic                   store_read_rgb,
  output logic                   store_read_ycgco,
  input  logic [3:0][35:0]       store_rdata_rgb,
  input  logic [3:0][35:0]       store_rdata_ycgco,
  output logic                   upper_write,
  output logic [7:0]             upper_row,
  output logic [3:0][1:0]        upper_bits,

  // Original residual of the unit in its last pass
  output logic                   check_read,
  output logic                   check_bank,
  output logic [7:0]             check_addr,
  input  logic [1:0][3:0][33:0]  orig_rdata,
  output logic                   bank_release,
  output logic                   bank_release_bank,

  // Select queues
  input  logic                   can_reserve,
  output logic                   reserve,
  input  logic                   select_valid,
  input  logic                   select_ycgco,
  output logic                   select_pop,

  // Distortion sums
  output logic                   sse_valid,
  output logic                   sse_clear,
  output logic                   sse_last,
  output logic [3:0][10:0]       orig_g,
  output logic [3:0][10:0]       orig_b,
  output logic [3:0][10:0]       orig_r,
  output logic [3:0][10:0]       recon_rgb_g,
  output logic [3:0][10:0]       recon_rgb_b,
  output logic [3:0][10:0]       recon_rgb_r,
  output logic [3:0][10:0]       recon_ycgco_g,
  output logic [3:0][10:0]       recon_ycgco_b,
  output logic [3:0][10:0]       recon_ycgco_r,

  // Output buffer
  input  logic [2:0]             out_buffered,
  output logic                   out_push,
  output logic [131:0]           out_data,
  output logic                   out_first,
  output logic                   out_last,
  output logic [7:0]             out_tag
);

  localparam int OUT_DEPTH = RECON_BUFFER;

  typedef logic [3:0][11:0] beat_t;
  typedef logic [35:0]      word_t;

  // Clipped samples
  function automatic logic [11:0] clip_rgb(input logic [15:0] value);
    if ($signed(value) > 16'sd1023) begin
      return 12'd1023;
    end
    if ($signed(value) < -16'sd1024) begin
      return 12'hC00;
    end
    return value[11:0];
  endfunction

  function automatic logic [11:0] clip_ycgco(input logic [15:0] value);
    if ($signed(value) > 16'sd2047) begin
      return 12'd2047;
    end
    if ($signed(value) < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic word_t word_of(input logic [11:0] s2, input logic [11:0] s1, input logic [11:0] s0);
    return {s2, s1, s0};
  endfunction

  // Four samples of one beat from the two words that hold them
  function automatic beat_t beat_of(input logic [1:0] k, input word_t first, input word_t second);
    case (k)
      2'd0: return {second[11:0], first[35:24], first[23:12], first[11:0]};
      2'd1: return {second[23:12], second[11:0], first[35:24], first[23:12]};
      default: return {second[35:24], second[23:12], second[11:0], first[35:24]};
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Writer position: unit, component and beat of the inverse engines' output
  //--------------------------------------------------------------------------
  logic [2:0]  w_slot;
  logic [1:0]  w_comp;
  logic [7:0]  w_beat;
  logic [1:0]  w_k;
  logic [11:0] w_base;
  logic [11:0] w_comp_base;
  logic [11:0] w_addr;
  logic [11:0] w_addr_next;
  logic [7:0]  w_last;
  logic [8:0]  w_region;
  logic        w_full;
  logic        w_beat_last;
  logic        w_full_last;
  logic        w_valid;
  logic        w_accept;
  beat_t       in_rgb;
  beat_t       in_ycgco;

  // Sizes of the writer's unit, registered. A unit's beats start at least two cycles
  // after the slot moves on, so they never see the previous unit's sizes.
  always_ff @(posedge clk) begin
    w_last <= block_last(slots[w_slot].wlog, slots[w_slot].hlog);
    w_region <= region_words(slots[w_slot].wlog, slots[w_slot].hlog);
    w_full <= full_size(slots[w_slot].wlog, slots[w_slot].hlog);
  end

  // The last-beat flag is a register, computed from the next beat, because the
  // writer's ready and the memory ports all hang on it.
  logic [7:0] w_beat_next;

  always_comb begin
    w_beat_next = w_beat;
    if (w_accept) begin
      w_beat_next = w_beat_last ? 8'd0 : w_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_beat_last <= 1'b0;
    end else begin
      w_beat_last <= w_beat_next == w_last;
    end
  end
  assign w_full_last = w_beat_last & w_full;
  assign w_valid = inv_valid_rgb & inv_valid_ycgco;
  assign w_accept = w_valid & inv_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_rgb[i] = clip_rgb(inv_data_rgb[i]);
      in_ycgco[i] = clip_ycgco(inv_data_ycgco[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_slot <= 3'd0;
      w_comp <= 2'd0;
      w_beat <= 8'd0;
      w_k <= 2'd0;
      w_base <= 12'd0;
      w_comp_base <= 12'd0;
    end else if (w_accept) begin
      if (w_beat_last) begin
        w_beat <= 8'd0;
        w_k <= 2'd0;
        if (w_comp == 2'd2) begin
          w_comp <= 2'd0;
          w_slot <= w_slot + 3'd1;
          w_base <= w_comp_base + 12'(w_region);
          w_comp_base <= w_comp_base + 12'(w_region);
        end else begin
          w_comp <= w_comp + 2'd1;
          w_comp_base <= w_comp_base + 12'(w_region);
        end
      end else begin
        w_beat <= w_beat + 8'd1;
        w_k <= w_k == 2'd2 ? 2'd0 : w_k + 2'd1;
      end
    end
  end

  // Start word of the group being written
  always_comb begin
    w_addr_next = w_addr;
    if (w_accept && w_beat_last) begin
      w_addr_next = w_comp_base + 12'(w_region);
    end else if (w_accept && w_k == 2'd2) begin
      w_addr_next = w_addr + 12'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_addr <= 12'd0;
    end else begin
      w_addr <= w_addr_next;
    end
  end

  // Group registers of the incoming component, in both color spaces
  beat_t beat_rgb [3];
  beat_t beat_ycgco [3];

  always_ff @(posedge clk) begin
    if (w_accept) begin
      beat_rgb[w_k] <= in_rgb;
      beat_ycgco[w_k] <= in_ycgco;
    end
  end

  // Last beat of each component of a 32x32 unit
  beat_t leftover_rgb [3];
  beat_t leftover_ycgco [3];

  always_ff @(posedge clk) begin
    if (w_accept && w_full_last) begin
      leftover_rgb[w_comp] <= in_rgb;
      leftover_ycgco[w_comp] <= in_ycgco;
    end
  end

  //--------------------------------------------------------------------------
  // Output position and the guard against overtaking its reads
  //--------------------------------------------------------------------------
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_PROLOGUE,
    OUT_RUN
  } out_state_t;

  out_state_t  o_state;
  logic [2:0]  o_slot;
  logic [11:0] o_base;
  logic [11:0] o_free;
  logic [1:0]  o_k;
  logic [7:0]  o_beat;
  logic [2:0]  o_in_flight;
  logic [7:0]  o_last;
  logic [10:0] o_span;
  logic [7:0]  o_region_rows;
  logic        o_full;
  logic        o_settled;
  logic        o_beat_last;
  logic        o_drained;

  // Sizes of the output's unit, registered. A unit's output starts only after the
  // sequencer has been idle for a cycle, when they are settled.
  always_ff @(posedge clk) begin
    o_last <= block_last(slots[o_slot].wlog, slots[o_slot].hlog);
    o_span <= span_words(slots[o_slot].wlog, slots[o_slot].hlog);
    o_region_rows <= 8'(region_words(slots[o_slot].wlog, slots[o_slot].hlog) >> 2);
    o_full <= full_size(slots[o_slot].wlog, slots[o_slot].hlog);
  end

  assign o_beat_last = o_beat == o_last;
  assign o_drained = o_in_flight == 3'd0;

  // A group write may reach at most one ring length past the first unread word.
  // Both clears are registered, from the writer's next group and the present read
  // position. The reads only move on, so a clear a cycle old is never too early.
  logic [11:0] write_end;
  logic        write_clear;
  logic        leftover_clear;

  assign write_end = w_addr + 12'd4;

  // The three possible next groups are compared apart and chosen last, so that
  // the writer's accept is not in front of the subtraction.
  logic clear_same;
  logic clear_step;
  logic clear_component;

  assign clear_same = w_addr + 12'd4 - o_free <= 12'd1024;
  assign clear_step = w_addr + 12'd8 - o_free <= 12'd1024;
  assign clear_component = w_comp_base + 12'(w_region) + 12'd4 - o_free <= 12'd1024;

  always_ff @(posedge clk) begin
    if (w_accept && w_beat_last) begin
      write_clear <= clear_component;
    end else if (w_accept && w_k == 2'd2) begin
      write_clear <= clear_step;
    end else begin
      write_clear <= clear_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leftover_clear <= 1'b0;
    end else begin
      leftover_clear <= o_free == w_base && o_drained;
    end
  end

  //--------------------------------------------------------------------------
  // Writer of components 0 and 1
  //--------------------------------------------------------------------------
  logic plain;
  logic plain_memory;
  logic plain_write;

  assign plain = w_comp != 2'd2;
  assign plain_memory = (w_k == 2'd2 || w_beat_last) && !w_full_last;

  //--------------------------------------------------------------------------
  // Last inverse row pass
  //--------------------------------------------------------------------------
  typedef enum logic [2:0] {
    LAST_IDLE,
    LAST_PROLOGUE,
    LAST_RUN,
    LAST_FLUSH,
    LAST_DRAIN
  } last_state_t;

  last_state_t l_state;
  logic        l_start;
  logic        l_beat;
  logic        l_end;
  logic        l_first;
  logic [1:0]  l_flush_k;
  logic        l_flush_write;

  // The pass starts when the previous unit's reads are issued and lifted and both select
  // queues have an entry for this unit (Ibisbill-ACT design review, S2 and S3).
  logic l_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_settled <= 1'b0;
    end else begin
      l_settled <= !plain;
    end
  end

  assign l_start = l_state == LAST_IDLE && !plain && l_settled && leftover_clear && can_reserve;
  assign l_beat = l_state == LAST_RUN && w_valid;
  assign l_end = l_beat && w_beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_state <= LAST_IDLE;
    end else begin
      case (l_state)
        LAST_IDLE: begin
          if (l_start) begin
            l_state <= LAST_PROLOGUE;
          end
        end
        LAST_PROLOGUE: begin
          l_state <= LAST_RUN;
        end
        LAST_RUN: begin
          if (l_end) begin
            l_state <= LAST_FLUSH;
          end
        end
        LAST_FLUSH: begin
          l_state <= LAST_DRAIN;
        end
        default: begin
          l_state <= LAST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (l_start) begin
      l_first <= 1'b1;
    end else if (l_beat) begin
      l_first <= 1'b0;
    end
    if (l_end) begin
      l_flush_k <= w_k;
      l_flush_write <= ~w_full;
    end
  end

  assign reserve = l_start;
  // The next unit's beats wait two cycles after a last pass, until its last beat has
  // been taken from the group registers.
  assign inv_ready = plain ? l_state == LAST_IDLE && (!plain_memory || write_clear) &&
                             (!w_full_last || leftover_clear)
                           : l_state == LAST_RUN;
  assign plain_write = w_accept & plain & plain_memory;
  // The original bank is released when its last delayed read has been issued
  logic [1:0] release_delay;
  logic [1:0] release_bank_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_delay <= 2'b00;
    end else begin
      release_delay <= {release_delay[0], l_end};
    end
  end

  always_ff @(posedge clk) begin
    release_bank_delay <= {release_bank_delay[0], w_slot[0]};
  end

  assign bank_release = release_delay[1];
  assign bank_release_bank = release_bank_delay[1];

  //--------------------------------------------------------------------------
  // Output sequencer
  //--------------------------------------------------------------------------
  logic o_issue;
  logic o_emit;
  logic o_end;
  logic o_group_end;
  logic o_push_first;
  logic o_ycgco;

  // The writer takes the memory for one cycle in three, and the output waits then.
  assign o_emit = o_state == OUT_RUN && o_beat != 8'd0;
  assign o_issue = (o_state == OUT_PROLOGUE || o_state == OUT_RUN) && !plain_write &&
                   (!o_emit || 4'(o_in_flight) + 4'(out_buffered) < 4'(OUT_DEPTH));
  assign o_end = o_issue && o_state == OUT_RUN && o_beat_last;
  assign o_push_first = o_state == OUT_IDLE && o_settled && select_valid && 4'(out_buffered) < 4'(OUT_DEPTH);
  assign o_group_end = o_issue && o_k == 2'd2;
  assign select_pop = o_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_settled <= 1'b0;
    end else begin
      o_settled <= o_state == OUT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o_state <= OUT_IDLE;
      o_slot <= 3'd0;
      o_base <= 12'd0;
      o_free <= 12'd0;
      o_k <= 2'd0;
      o_beat <= 8'd0;
    end else begin
      case (o_state)
        OUT_IDLE: begin
          if (o_push_first) begin
            o_state <= OUT_PROLOGUE;
            o_ycgco <= select_ycgco;
            o_k <= 2'd1;
          end
        end
        OUT_PROLOGUE: begin
          if (o_issue) begin
            o_k <= o_k + 2'd1;
            if (o_k == 2'd2) begin
              o_state <= OUT_RUN;
              o_k <= 2'd0;
              o_beat <= 8'd0;
            end
          end
        end
        default: begin
          if (o_issue) begin
            o_k <= o_k == 2'd2 ? 2'd0 : o_k + 2'd1;
            o_beat <= o_beat + 8'd1;
            if (o_k == 2'd2) begin
              o_free <= o_free + 12'd4;
            end
            if (o_beat_last) begin
              o_state <= OUT_IDLE;
              o_slot <= o_slot + 3'd1;
              o_base <= o_base + 12'(o_span);
              o_free <= o_base + 12'(o_span);
            end
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Row registers of the three regions, shared by the last pass and the output
  //--------------------------------------------------------------------------
  logic [2:0][7:0] rows;
  logic [7:0]      w_region_rows;

  // Regions are whole groups, so their starts fall on rows
  assign w_region_rows = 8'(w_region[8:2]);

  // Starting rows, one group before the first for the prologue reads, prepared a
  // cycle ahead: the last pass starts a cycle after its component comes up at
  // the writer, and the output a cycle after it was last idle.
  logic [2:0][7:0] last_pass_rows;
  logic [2:0][7:0] output_rows;

  always_ff @(posedge clk) begin
    last_pass_rows[0] <= w_base[9:2] - 8'd1;
    last_pass_rows[1] <= w_base[9:2] + w_region_rows - 8'd1;
    last_pass_rows[2] <= w_comp_base[9:2] - 8'd1;
    output_rows[0] <= o_base[9:2] - 8'd1;
    output_rows[1] <= o_base[9:2] + o_region_rows - 8'd1;
    output_rows[2] <= o_base[9:2] + {o_region_rows[6:0], 1'b0} - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (l_start) begin
      rows <= last_pass_rows;
    end else if (o_push_first) begin
      rows <= output_rows;
    end else if (l_state == LAST_PROLOGUE || (l_beat && w_k == 2'd2) || o_group_end) begin
      for (int c = 0; c < 3; c++) begin
        rows[c] <= rows[c] + 8'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Memory ports
  //--------------------------------------------------------------------------
  logic       rotation;
  logic [1:0] rotation_k;
  logic       last_pass;

  // Last pass: prologue counts as beat 2 of group -1 and writes nothing.
  assign last_pass = l_state == LAST_PROLOGUE || l_beat || l_state == LAST_FLUSH;
  assign rotation = l_state == LAST_PROLOGUE || l_beat || o_issue;
  assign rotation_k = l_state == LAST_PROLOGUE ? 2'd2 : (l_beat ? w_k : o_k);

  always_comb begin
    store_ce = 4'b0000;
    store_we = 4'b0000;
    store_row = '0;
    store_wdata_rgb = '0;
    store_wdata_ycgco = '0;

    if (plain_write) begin
      // A whole group, or the part of the last group that exists
      for (int m = 0; m < 4; m++) begin
        store_row[m] = w_addr[9:2];
      end
      case (w_k)
        2'd0: begin
          store_we = 4'b0011;
          store_wdata_rgb[0] = word_of(in_rgb[2], in_rgb[1], in_rgb[0]);
          store_wdata_rgb[1] = word_of(12'd0, 12'd0, in_rgb[3]);
          store_wdata_ycgco[0] = word_of(in_ycgco[2], in_ycgco[1], in_ycgco[0]);
          store_wdata_ycgco[1] = word_of(12'd0, 12'd0, in_ycgco[3]);
        end
        2'd1: begin
          store_we = 4'b0111;
          store_wdata_rgb[0] = word_of(beat_rgb[0][2], beat_rgb[0][1], beat_rgb[0][0]);
          store_wdata_rgb[1] = word_of(in_rgb[1], in_rgb[0], beat_rgb[0][3]);
          store_wdata_rgb[2] = word_of(12'd0, in_rgb[3], in_rgb[2]);
          store_wdata_ycgco[0] = word_of(beat_ycgco[0][2], beat_ycgco[0][1], beat_ycgco[0][0]);
          store_wdata_ycgco[1] = word_of(in_ycgco[1], in_ycgco[0], beat_ycgco[0][3]);
          store_wdata_ycgco[2] = word_of(12'd0, in_ycgco[3], in_ycgco[2]);
        end
        default: begin
          store_we = 4'b1111;
          store_wdata_rgb[0] = word_of(beat_rgb[0][2], beat_rgb[0][1], beat_rgb[0][0]);
          store_wdata_rgb[1] = word_of(beat_rgb[1][1], beat_rgb[1][0], beat_rgb[0][3]);
          store_wdata_rgb[2] = word_of(in_rgb[0], beat_rgb[1][3], beat_rgb[1][2]);
          store_wdata_rgb[3] = word_of(in_rgb[3], in_rgb[2], in_rgb[1]);
          store_wdata_ycgco[0] = word_of(beat_ycgco[0][2], beat_ycgco[0][1], beat_ycgco[0][0]);
          store_wdata_ycgco[1] = word_of(beat_ycgco[1][1], beat_ycgco[1][0], beat_ycgco[0][3]);
          store_wdata_ycgco[2] = word_of(in_ycgco[0], beat_ycgco[1][3], beat_ycgco[1][2]);
          store_wdata_ycgco[3] = word_of(in_ycgco[3], in_ycgco[2], in_ycgco[1]);
        end
      endcase
      store_ce = store_we;
    end else if (l_state == LAST_FLUSH && l_flush_write) begin
      // The words of a partial last group of component 2
      for (int m = 0; m < 4; m++) begin
        store_row[m] = rows[2];
      end
      if (l_flush_k == 2'd0) begin
        store_we = 4'b0011;
        store_wdata_rgb[0] = word_of(beat_rgb[0][2], beat_rgb[0][1], beat_rgb[0][0]);
        store_wdata_rgb[1] = word_of(12'd0, 12'd0, beat_rgb[0][3]);
        store_wdata_ycgco[0] = word_of(beat_ycgco[0][2], beat_ycgco[0][1], beat_ycgco[0][0]);
        store_wdata_ycgco[1] = word_of(12'd0, 12'd0, beat_ycgco[0][3]);
      end else begin
        store_we = 4'b0100;
        store_wdata_rgb[2] = word_of(12'd0, beat_rgb[1][3], beat_rgb[1][2]);
        store_wdata_ycgco[2] = word_of(12'd0, beat_ycgco[1][3], beat_ycgco[1][2]);
      end
      store_ce = store_we;
    end else if (rotation) begin
      // Macro m serves one component in each beat of the rotation
      store_ce = 4'b1111;
      case (rotation_k)
        2'd0: begin
          store_row[0] = rows[0];
          store_row[1] = rows[0];
          store_row[2] = rows[1];
          store_row[3] = last_pass ? rows[2] - 8'd1 : rows[2];
          if (l_beat && w_beat != 8'd0) begin
            store_we[3] = 1'b1;
          end else if (l_beat) begin
            store_ce[3] = 1'b0;
          end
          store_wdata_rgb[3] = word_of(beat_rgb[2][3], beat_rgb[2][2], beat_rgb[2][1]);
          store_wdata_ycgco[3] = word_of(beat_ycgco[2][3], beat_ycgco[2][2], beat_ycgco[2][1]);
        end
        2'd1: begin
          store_row[0] = last_pass ? rows[2] : rows[2] + 8'd1;
          store_row[1] = last_pass ? rows[2] : rows[2] + 8'd1;
          store_row[2] = rows[0];
          store_row[3] = rows[1];
          store_we[1:0] = {2{l_beat}};
          store_wdata_rgb[0] = word_of(beat_rgb[0][2], beat_rgb[0][1], beat_rgb[0][0]);
          store_wdata_rgb[1] = word_of(in_rgb[1], in_rgb[0], beat_rgb[0][3]);
          store_wdata_ycgco[0] = word_of(beat_ycgco[0][2], beat_ycgco[0][1], beat_ycgco[0][0]);
          store_wdata_ycgco[1] = word_of(in_ycgco[1], in_ycgco[0], beat_ycgco[0][3]);
        end
        default: begin
          store_row[0] = rows[1] + 8'd1;
          store_row[1] = rows[1] + 8'd1;
          store_row[2] = last_pass ? rows[2] : rows[2] + 8'd1;
          store_row[3] = rows[0];
          store_we[2] = l_beat;
          if (l_state == LAST_PROLOGUE) begin
            store_ce[2] = 1'b0;
          end
          store_wdata_rgb[2] = word_of(in_rgb[0], beat_rgb[1][3], beat_rgb[1][2]);
          store_wdata_ycgco[2] = word_of(in_ycgco[0], beat_ycgco[1][3], beat_ycgco[1][2]);
        end
      endcase
    end
  end

  // Twelfth bits of the YCgCo-R samples, a row of four words at a time. The row is
  // written with the write of the group's last beat, or with the flush of a part
  // group, whose missing words lie past the end of the region.
  beat_t group_ycgco [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      group_ycgco[j] = w_accept && w_k == 2'(j) ? in_ycgco : beat_ycgco[j];
    end
  end

  assign upper_write = plain_write || (l_beat && w_k == 2'd2) || (l_state == LAST_FLUSH && l_flush_write);
  assign upper_row = plain_write ? w_addr[9:2] : rows[2];
  assign upper_bits[0] = {group_ycgco[0][2][11], group_ycgco[0][1][11]};
  assign upper_bits[1] = {group_ycgco[1][1][11], group_ycgco[1][0][11]};
  assign upper_bits[2] = {group_ycgco[2][0][11], group_ycgco[1][3][11]};
  assign upper_bits[3] = {group_ycgco[2][3][11], group_ycgco[2][2][11]};

  // Store reads
  assign store_read_rgb = last_pass | (o_issue & ~o_ycgco);
  assign store_read_ycgco = last_pass | (o_issue & o_ycgco);

  // The original pixels are read two cycles after the store, so that they arrive with
  // the final stage of the beat and need no registers of their own on the way.
  logic [1:0]      check_delay;
  logic [1:0]      check_bank_delay;
  logic [1:0][7:0] check_addr_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_delay <= 2'b00;
    end else begin
      check_delay <= {check_delay[0], l_beat};
    end
  end

  always_ff @(posedge clk) begin
    check_bank_delay <= {check_bank_delay[0], w_slot[0]};
    check_addr_delay <= {check_addr_delay[0], w_beat};
  end

  assign check_read = check_delay[1];
  assign check_bank = check_bank_delay[1];
  assign check_addr = check_addr_delay[1];

  //--------------------------------------------------------------------------
  // Read latency: what each access becomes when its words arrive
  //--------------------------------------------------------------------------
  typedef struct packed {
    logic       load;
    logic       emit;
    logic       last_pass;
    logic [1:0] k;
    logic       first;
    logic       last;
    logic       leftover;
    logic       bank;
    logic       ycgco;
    logic [7:0] tag;
  } access_t;

  access_t issued;
  access_t access_delay [2];
  access_t landed;

  always_comb begin
    issued.load = rotation;
    issued.emit = l_beat | (o_issue & o_emit);
    issued.last_pass = l_state != LAST_IDLE;
    issued.k = rotation_k;
    issued.first = l_first;
    issued.last = l_beat ? w_beat_last : o_beat_last;
    issued.leftover = l_beat ? w_full_last : (o_beat_last & o_full);
    issued.bank = w_slot[0];
    issued.ycgco = o_ycgco;
    issued.tag = slots[o_slot].tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_delay[0] <= '0;
      access_delay[1] <= '0;
    end else begin
      access_delay[0] <= issued;
      access_delay[1] <= access_delay[0];
    end
  end

  assign landed = access_delay[1];

  // Words kept for later beats: component 0 two, components 1 and 2 four each
  word_t carry_rgb [3][4];
  word_t carry_ycgco [3][4];

  always_ff @(posedge clk) begin
    if (landed.load) begin
      case (landed.k)
        2'd0: begin
          carry_rgb[0][1] <= store_rdata_rgb[1];
          carry_rgb[1][2] <= store_rdata_rgb[2];
          carry_rgb[2][3] <= store_rdata_rgb[3];
          carry_ycgco[0][1] <= store_rdata_ycgco[1];
          carry_ycgco[1][2] <= store_rdata_ycgco[2];
          carry_ycgco[2][3] <= store_rdata_ycgco[3];
        end
        2'd1: begin
          carry_rgb[0][2] <= store_rdata_rgb[2];
          carry_rgb[1][3] <= store_rdata_rgb[3];
          carry_rgb[2][0] <= store_rdata_rgb[0];
          carry_rgb[2][1] <= store_rdata_rgb[1];
          carry_ycgco[0][2] <= store_rdata_ycgco[2];
          carry_ycgco[1][3] <= store_rdata_ycgco[3];
          carry_ycgco[2][0] <= store_rdata_ycgco[0];
          carry_ycgco[2][1] <= store_rdata_ycgco[1];
        end
        default: begin
          carry_rgb[1][0] <= store_rdata_rgb[0];
          carry_rgb[1][1] <= store_rdata_rgb[1];
          carry_rgb[2][2] <= store_rdata_rgb[2];
          carry_ycgco[1][0] <= store_rdata_ycgco[0];
          carry_ycgco[1][1] <= store_rdata_ycgco[1];
          carry_ycgco[2][2] <= store_rdata_ycgco[2];
        end
      endcase
    end
  end

  // Samples of the arriving beat, one color space
  function automatic void assemble(input logic [1:0] k, input logic last_pass_beat, input logic leftover,
                                   input logic [3:0][35:0] rdata, input word_t carry [3][4],
                                   input beat_t group [3], input beat_t kept [3],
                                   output beat_t component [3]);
    word_t first_word;
    word_t second_word;

    // Component 0: this beat's words, the earlier one from the carry
    case (k)
      2'd0: begin
        first_word = rdata[0];
        second_word = rdata[1];
      end
      2'd1: begin
        first_word = carry[0][1];
        second_word = rdata[2];
      end
      default: begin
        first_word = carry[0][2];
        second_word = rdata[3];
      end
    endcase
    component[0] = beat_of(k, first_word, second_word);

    // Components 1 and 2: read one and two beats ahead
    for (int c = 1; c < 3; c++) begin
      case (k)
        2'd0: component[c] = beat_of(k, carry[c][0], carry[c][1]);
        2'd1: component[c] = beat_of(k, carry[c][1], carry[c][2]);
        default: component[c] = beat_of(k, carry[c][2], carry[c][3]);
      endcase
    end

    // Component 2 of the last pass comes from the engine
    if (last_pass_beat) begin
      component[2] = group[k];
    end

    if (leftover) begin
      component[0] = kept[0];
      component[1] = kept[1];
      if (!last_pass_beat) begin
        component[2] = kept[2];
      end
    end
  endfunction

  beat_t arrive_rgb [3];
  beat_t arrive_ycgco [3];

  always_comb begin
    assemble(landed.k, landed.last_pass, landed.leftover, store_rdata_rgb, carry_rgb,
             beat_rgb, leftover_rgb, arrive_rgb);
    assemble(landed.k, landed.last_pass, landed.leftover, store_rdata_ycgco, carry_ycgco,
             beat_ycgco, leftover_ycgco, arrive_ycgco);
  end

  //--------------------------------------------------------------------------
  // Emission register, inverse lifting and the two consumers
  //--------------------------------------------------------------------------
  logic             emit_last_pass;
  logic             emit_first;
  logic             emit_last;
  logic             emit_chosen_ycgco;
  logic [7:0]       emit_tag;
  logic             emit_valid;
  beat_t            emit_rgb [3];
  beat_t            emit_ycgco [3];
  logic             emit_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= landed.emit;
    end
  end

  always_ff @(posedge clk) begin
    emit_last_pass <= landed.last_pass;
    emit_first <= landed.first;
    emit_last <= landed.last;
    emit_chosen_ycgco <= landed.ycgco;
    emit_tag <= landed.tag;
    emit_rgb <= arrive_rgb;
    emit_ycgco <= arrive_ycgco;
    emit_bank <= landed.bank;
  end

  logic             lifted_valid;
  logic [3:0][10:0] lifted_g;
  logic [3:0][10:0] lifted_b;
  logic [3:0][10:0] lifted_r;

  act_lift_inverse #(
    .LANES(4)
  ) u_lift_inverse (
    .clk      (clk),
    .rst      (rst),
    .en       (1'b1),
    .in_valid (emit_valid),
    .y        (emit_ycgco[0]),
    .cg       (emit_ycgco[1]),
    .co       (emit_ycgco[2]),
    .out_valid(lifted_valid),
    .g        (lifted_g),
    .b        (lifted_b),
    .r        (lifted_r)
  );

  logic             final_valid;
  logic             final_last_pass;
  logic             final_first;
  logic             final_last;
  logic             final_ycgco;
  logic [7:0]       final_tag;
  logic [3:0][32:0] final_rgb;
  logic [3:0][32:0] final_ycgco_pixels;
  logic             final_bank;
  logic [3:0][32:0] final_orig;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_last_pass <= emit_last_pass;
    final_first <= emit_first;
    final_last <= emit_last;
    final_ycgco <= emit_chosen_ycgco;
    final_tag <= emit_tag;
    final_bank <= emit_bank;
    for (int i = 0; i < 4; i++) begin
      final_rgb[i] <= {emit_rgb[2][i][10:0], emit_rgb[1][i][10:0], emit_rgb[0][i][10:0]};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      final_ycgco_pixels[i] = {lifted_r[i], lifted_b[i], lifted_g[i]};
    end
  end

  lift_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0) lifted_valid == final_valid);

  // Distortion of both color spaces
  assign sse_valid = final_valid & final_last_pass;
  assign sse_clear = sse_valid & final_first;
  assign sse_last = sse_valid & final_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      final_orig[i] = orig_rdata[final_bank][i][32:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      orig_g[i] = final_orig[i][10:0];
      orig_b[i] = final_orig[i][21:11];
      orig_r[i] = final_orig[i][32:22];
      recon_rgb_g[i] = final_rgb[i][10:0];
      recon_rgb_b[i] = final_rgb[i][21:11];
      recon_rgb_r[i] = final_rgb[i][32:22];
      recon_ycgco_g[i] = lifted_g[i];
      recon_ycgco_b[i] = lifted_b[i];
      recon_ycgco_r[i] = lifted_r[i];
    end
  end

  // First beat of the unit, kept for the output
  logic [131:0] first_rgb;
  logic [131:0] first_ycgco;

  always_ff @(posedge clk) begin
    if (sse_clear) begin
      first_rgb <= final_rgb;
      first_ycgco <= final_ycgco_pixels;
    end
  end

  // Output beats
  always_ff @(posedge clk) begin
    if (rst) begin
      o_in_flight <= 3'd0;
    end else begin
      o_in_flight <= o_in_flight + 3'(o_issue & o_emit) - 3'(final_valid && !final_last_pass);
    end
  end

  always_comb begin
    if (o_push_first) begin
      out_push = 1'b1;
      out_data = select_ycgco ? first_ycgco : first_rgb;
      out_first = 1'b1;
      out_last = 1'b0;
      out_tag = slots[o_slot].tag;
    end else begin
      out_push = final_valid & ~final_last_pass;
      out_data = final_ycgco ? final_ycgco_pixels : final_rgb;
      out_first = 1'b0;
      out_last = final_last;
      out_tag = final_tag;
    end
  end

  //--------------------------------------------------------------------------
  // Checks
  //--------------------------------------------------------------------------
  lock_step: assert property (@(posedge clk) disable iff (rst !== 1'b0) inv_valid_rgb == inv_valid_ycgco);

  // Reconstruction writes never overtake the previous unit's output reads (R11)
  no_overtake: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    plain_write |-> write_end - o_free <= 12'd1024);
  last_pass_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    l_beat |-> o_state == OUT_IDLE && o_free == w_base);
  one_push: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    o_push_first |-> !(final_valid && !final_last_pass));
  no_group_of_three: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    l_end |-> w_k != 2'd2);

endmodule
