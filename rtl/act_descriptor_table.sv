// Descriptors of the units in flight, eight slots by unit count
module act_descriptor_table
  import act_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [2:0]  write_slot,
  input  descriptor_t write_data,
  output descriptor_t slots [8]
);

  for (genvar s = 0; s < 8; s++) begin : gen_slot
    logic        slot_write;
    logic        gated_clk;
    descriptor_t held;

    assign slot_write = write && write_slot == 3'(s);

    act_clock_gate u_gate (
      .clk    (clk),
      .en     (slot_write),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        held <= '0;
      end else if (slot_write) begin
        held <= write_data;
      end
    end

    assign slots[s] = held;
  end

endmodule
