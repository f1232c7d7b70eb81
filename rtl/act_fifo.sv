// Small first-in first-out buffer of flops
module act_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH) > 0 ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             gated_clk;

  // Pointers and count. The empty flag is a register of its own because it
  // selects the data of the stage behind the buffer. pop is the last choice of
  // each update, since it comes from a ready input late in the cycle. A pop with
  // a push into the empty buffer takes the pushed word, which the user reads
  // from its own input, and leaves the buffer empty.
  logic [CW-1:0] count_kept;
  logic [CW-1:0] count_taken;

  assign count_kept = count + CW'(push);
  assign count_taken = count_kept - CW'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
        count <= count_taken;
        empty <= count_kept == CW'(1);
      end else begin
        count <= count_kept;
        empty <= count_kept == '0;
      end
    end
  end

  // Storage, clocked only when a word is written. A write without a push stores
  // into the free place at the write pointer and is not counted, so that the
  // storage enable need not wait for the decision to push.
  act_clock_gate u_gate (
    .clk    (clk),
    .en     (write),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (write) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head = entry[read_pointer];

`ifndef SYNTHESIS
  push_written: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> write);
  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> (count != ($clog2(DEPTH+1))'(DEPTH) || pop));
  underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> !empty || push);
`endif

endmodule
