// Reconstruction of one color space, four 256x34 macros of three samples a word
//
// Each macro has its own port. A word holds three samples of one component. In the
// YCgCo-R store a sample has 12 bits: bit 33 of the word holds the 12th bit of the first
// sample, and a flop array beside each macro, addressed like it, holds those of the other
// two (Ibisbill-ACT design review, R3). The RGB store keeps 11 bits and sign-extends.
module act_recon_store #(
  parameter bit YCGCO = 1'b0
) (
  input  logic             clk,
  // The RGB store has no flop array, so it leaves these two unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       ce,
  input  logic [3:0]       we,
  input  logic [3:0][7:0]  row,
  input  logic [3:0][35:0] wdata,
  output logic [3:0][35:0] rdata
);

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic [33:0] macro_wdata;
    logic [33:0] macro_rdata;
    logic [1:0]  upper;

    assign macro_wdata = {YCGCO ? wdata[m][11] : 1'b0, wdata[m][34:24], wdata[m][22:12], wdata[m][10:0]};

    act_sram_256x34 u_sram (
      .clk  (clk),
      .ce   (ce[m]),
      .we   (we[m]),
      .addr (row[m]),
      .wdata(macro_wdata),
      .rdata(macro_rdata)
    );

    if (YCGCO) begin : gen_upper
      logic [1:0] bits [256];
      logic [7:0] read_row;
      logic       read_done;
      logic [7:0] write_row;
      logic [1:0] write_bits;
      logic       gated_clk;
      logic       write_pending;

      // The array is written one cycle after the macro, from registers, so that the
      // row decode does not sit behind the write data. A read looks the array up a
      // cycle after its address, so it still sees every earlier write.
      always_ff @(posedge clk) begin
        if (rst) begin
          write_pending <= 1'b0;
        end else begin
          write_pending <= ce[m] & we[m];
        end
      end

      always_ff @(posedge clk) begin
        write_row <= row[m];
        write_bits <= {wdata[m][35], wdata[m][23]};
        read_done <= ce[m] & ~we[m];
        read_row <= row[m];
      end

      act_clock_gate u_gate (
        .clk    (clk),
        .en     (write_pending),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (write_pending) begin
          bits[write_row] <= write_bits;
        end
      end

      always_ff @(posedge clk) begin
        if (read_done) begin
          upper <= bits[read_row];
        end
      end
    end else begin : gen_sign
      assign upper = {macro_rdata[32], macro_rdata[21]};
    end

    assign rdata[m] = {upper[1], macro_rdata[32:22],
                       upper[0], macro_rdata[21:11],
                       YCGCO ? macro_rdata[33] : macro_rdata[10], macro_rdata[10:0]};
  end

endmodule
