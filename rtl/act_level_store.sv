// Levels of one color space, a ring of 1,024 words on four 256x64 macros
module act_level_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [63:0] write_data,

  // Every read of the output blocks its macro in both stores, but only the chosen one reads.
  input  logic        read,
  input  logic        read_enable,
  input  logic [9:0]  read_addr,
  output logic [63:0] rdata
);

  // A write waits in the slot of its macro for a cycle in which that macro is not
  // read. Words are written and read in address order, so a macro is never read two
  // cycles running and a slot is always empty again before its next word arrives.
  logic [3:0]       slot_valid;
  logic [3:0][7:0]  slot_row;
  logic [3:0][63:0] slot_data;
  logic [3:0][63:0] macro_rdata;
  logic [1:0]       read_macro;

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic macro_read;
    logic macro_write;
    logic arrive;

    assign macro_read = read && read_addr[1:0] == 2'(m);
    assign macro_write = slot_valid[m] & ~macro_read;
    assign arrive = write && write_addr[1:0] == 2'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[m] <= 1'b0;
      end else begin
        slot_valid[m] <= arrive | (slot_valid[m] & macro_read);
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        slot_row[m] <= write_addr[9:2];
        slot_data[m] <= write_data;
      end
    end

    act_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (macro_write | (macro_read & read_enable)),
      .we   (macro_write),
      .addr (macro_write ? slot_row[m] : read_addr[9:2]),
      .wdata(slot_data[m]),
      .rdata(macro_rdata[m])
    );

    slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      arrive |-> ~slot_valid[m] | macro_write);
  end

  always_ff @(posedge clk) begin
    read_macro <= read_addr[1:0];
  end

  logic [1:0] rdata_macro;

  always_ff @(posedge clk) begin
    rdata_macro <= read_macro;
  end

  assign rdata = macro_rdata[rdata_macro];

endmodule
