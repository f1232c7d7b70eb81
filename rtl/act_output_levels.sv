// Levels output sequencer
//
// Units leave in order. For the unit at the head of its select queue the sequencer reads
// the chosen store's ring, one word of four levels a cycle, into a small buffer in front
// of the lvl_ flops. Reads are issued against free places in that buffer, and lvl_ready
// loads the output flops directly.
module act_output_levels
  import act_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  descriptor_t slots [8],
  input  logic        select_valid,
  input  logic        select_ycgco,
  output logic        select_pop,

  // Ring reads
  output logic        read,
  output logic        read_rgb,
  output logic        read_ycgco,
  output logic [9:0]  read_addr,
  output logic [10:0] read_count,
  input  logic [63:0] rdata_rgb,
  input  logic [63:0] rdata_ycgco,

  // Link
  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,
  output logic        lvl_first,
  output logic        lvl_last,
  output logic [7:0]  lvl_tag,
  output logic        lvl_ycgco,
  output logic        unit_sent
);

  // Two reads in flight and one more place keep one word a cycle while lvl_ready is high
  localparam int DEPTH = 3;
  localparam int ENTRY = 64 + 11;

  logic [2:0]       slot;
  logic [9:0]       word;
  logic [9:0]       word_last;
  logic             issue;
  logic             issue_last;
  logic [2:0]       in_flight;
  logic [1:0]       buffered;
  logic [1:0]       pipe_valid;
  logic [1:0][10:0] pipe_flags;
  logic [10:0]      issue_flags;
  logic [63:0]      arrive_data;
  logic             push;
  logic             bypass;
  logic             pop;
  logic             empty;
  logic             load;
  logic [ENTRY-1:0] head;

  // Registered: a unit has at least 12 words, so its first reads never meet the
  // previous unit's value.
  always_ff @(posedge clk) begin
    word_last <= 10'((11'd12 << (3'(slots[slot].wlog) + 3'(slots[slot].hlog))) - 11'd1);
  end

  // Read issue
  assign issue = select_valid && 4'(in_flight) + 4'(buffered) < 4'(DEPTH);
  assign issue_last = issue && word == word_last;
  assign select_pop = issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      word <= 10'd0;
      read_count <= 11'd0;
    end else if (issue) begin
      read_count <= read_count + 11'd1;
      if (issue_last) begin
        word <= 10'd0;
        slot <= slot + 3'd1;
      end else begin
        word <= word + 10'd1;
      end
    end
  end

  assign read = issue;
  assign read_rgb = issue & ~select_ycgco;
  assign read_ycgco = issue & select_ycgco;
  assign read_addr = read_count[9:0];
  assign issue_flags = {slots[slot].tag, select_ycgco, issue_last, word == 10'd0};

  // Read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 2'b00;
      in_flight <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
      in_flight <= in_flight + issue - pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_flags <= {pipe_flags[0], issue_flags};
  end

  assign arrive_data = pipe_flags[1][2] ? rdata_ycgco : rdata_rgb;

  // Buffer and output flops
  assign load = ~lvl_valid | lvl_ready;
  assign pop = load & ~empty;
  assign bypass = load & empty & pipe_valid[1];
  assign push = pipe_valid[1] & ~bypass;

  act_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .write    (pipe_valid[1]),
    .push     (push),
    .push_data({pipe_flags[1], arrive_data}),
    .pop      (pop),
    .head     (head),
    .empty    (empty),
    .count    (buffered)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_valid <= 1'b0;
    end else if (load) begin
      lvl_valid <= ~empty | pipe_valid[1];
    end
  end

  // Flags are reset so that no control pin is unknown before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      {lvl_ycgco, lvl_last, lvl_first} <= 3'b000;
    end else if (pop) begin
      {lvl_ycgco, lvl_last, lvl_first} <= head[66:64];
    end else if (bypass) begin
      {lvl_ycgco, lvl_last, lvl_first} <= pipe_flags[1][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {lvl_tag, lvl_data} <= {head[74:67], head[63:0]};
    end else if (bypass) begin
      {lvl_tag, lvl_data} <= {pipe_flags[1][10:3], arrive_data};
    end
  end

  assign unit_sent = lvl_valid & lvl_ready & lvl_last;

endmodule
