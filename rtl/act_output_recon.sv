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
  logic             take;
  logic             empty;
  logic             have_next;
  logic [3:0]       idle;
  logic [ENTRY-1:0] head;
  logic [ENTRY-1:0] next_entry;
  logic [$clog2(DEPTH+1)-1:0] count;

  // Every beat enters the buffer. A beat that finds the buffer empty and the
  // output flops free is taken in the same cycle, so it reaches rec_ with no
  // added cycle and the count is unchanged.
  assign next_entry = empty ? {push_tag, push_last, push_first, push_data} : head;
  assign have_next = ~empty | push;
  assign load = ~rec_valid | rec_ready;
  assign take = load & have_next;

  act_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .write    (push),
    .push     (push),
    .push_data({push_tag, push_last, push_first, push_data}),
    .pop      (take),
    .head     (head),
    .empty    (empty),
    .count    (count)
  );

  assign buffered = 3'(count);

  // Valid and flags
  // Flags are reset so that no control pin is unknown before the first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= have_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {rec_last, rec_first} <= 2'b00;
    end else if (take) begin
      {rec_last, rec_first} <= next_entry[133:132];
    end
  end

  // Data flops
  // rec_ready reaches the load enable of the 140 data flops through one OR gate,
  // because the intra port leaves 234 ps inside the block. The idle flag, the
  // inverse of rec_valid, is held in four copies with an OR for each pixel of
  // the bus, so that no gate drives more than 41 flops. The data flops also
  // load when a beat leaves with nothing behind it, which is harmless because
  // rec_valid falls in the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= '1;
    end else if (load) begin
      idle <= {4{~have_next}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_pixel
    always_ff @(posedge clk) begin
      if (idle[i] | rec_ready) begin
        rec_data[33 * i +: 33] <= next_entry[33 * i +: 33];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle[0] | rec_ready) begin
      rec_tag <= next_entry[141:134];
    end
  end

  assign unit_sent = rec_valid & rec_ready & rec_last;

endmodule
