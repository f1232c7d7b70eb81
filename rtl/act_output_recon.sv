// Reconstruction output buffer and the rec_ flops
module act_output_recon #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [131:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [7:0]   push_tag,
  output logic [2:0]   buffered,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [131:0] rec_data,
  output logic         rec_first,
  output logic         rec_last,
  output logic [7:0]   rec_tag,
  output logic         unit_sent
);

  localparam int ENTRY = 132 + 10;

  logic             load;
  logic             pop;
  logic             bypass;
  logic             empty;
  logic [ENTRY-1:0] head;
  logic [$clog2(DEPTH+1)-1:0] count;

  // rec_ready loads the output flops directly. A beat waits in the buffer only while
  // the flops hold one that has not been taken.
  assign load = ~rec_valid | rec_ready;
  assign pop = load & ~empty;
  assign bypass = load & empty & push;

  act_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .write    (push),
    .push     (push & ~bypass),
    .push_data({push_tag, push_last, push_first, push_data}),
    .pop      (pop),
    .head     (head),
    .empty    (empty),
    .count    (count)
  );

  assign buffered = 3'(count);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= ~empty | push;
    end
  end

  // The next beat is chosen from the buffer or the bypass before rec_ready is
  // known, so that rec_ready only drives the load enable (the intra port leaves
  // 234 ps inside the block).
  logic [ENTRY-1:0] next_entry;
  logic             have_next;

  assign next_entry = empty ? {push_tag, push_last, push_first, push_data} : head;
  assign have_next = ~empty | push;

  // Flags are reset so that no control pin is unknown before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      {rec_last, rec_first} <= 2'b00;
    end else if (load & have_next) begin
      {rec_last, rec_first} <= next_entry[133:132];
    end
  end

  always_ff @(posedge clk) begin
    if (load & have_next) begin
      {rec_tag, rec_data} <= {next_entry[141:134], next_entry[131:0]};
    end
  end

  assign unit_sent = rec_valid & rec_ready & rec_last;

endmodule
