// Unit test of act_recon_store: words of three samples, 12 bits in YCgCo-R, 11 in RGB
module tb_act_recon_store;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [3:0] ce = '0;
  logic [3:0] we = '0;
  logic [3:0][7:0] row = '0;
  logic [3:0][35:0] wdata_rgb = '0;
  logic [3:0][35:0] wdata_ycgco = '0;
  logic [3:0][35:0] rdata_rgb;
  logic [3:0][35:0] rdata_ycgco;
  logic upper_write = 1'b0;
  logic [7:0] upper_row = '0;
  logic [3:0][1:0] upper_bits = '0;

  always #1 clk = ~clk;

  act_recon_store #(.YCGCO(1'b0)) dut_rgb (
    .clk, .rst, .scan_en(1'b0), .ce, .we, .row, .wdata(wdata_rgb), .rdata(rdata_rgb),
    .upper_write, .upper_row, .upper_bits);
  act_recon_store #(.YCGCO(1'b1)) dut_ycgco (
    .clk, .rst, .scan_en(1'b0), .ce, .we, .row, .wdata(wdata_ycgco), .rdata(rdata_ycgco),
    .upper_write, .upper_row, .upper_bits);

  logic [35:0] model_rgb [4][256];
  logic [35:0] model_ycgco [4][256];
  bit written [4][256];
  logic [1:0] model_upper [4][256];
  bit upper_known [4][256];
  bit upper_pending = 1'b0;
  logic [7:0] upper_pending_row;
  logic [3:0][1:0] upper_pending_bits;
  int checked = 0;
  int errors = 0;
  bit broken = 1'b0;
  bit pending [4][2];
  logic [35:0] pending_rgb [4][2];
  logic [35:0] pending_ycgco [4][2];

  // One sample: 12 bits in [-2048, 2047], or 11 bits sign-extended
  function automatic logic [11:0] sample(input bit wide);
    int value;
    value = $urandom_range(0, 5) == 0 ? ($urandom_range(0, 1) ? (wide ? 2047 : 1023) : (wide ? -2048 : -1024))
                                      : (wide ? $urandom_range(0, 4095) - 2048 : $urandom_range(0, 2047) - 1024);
    return 12'(value);
  endfunction

  initial begin
    broken = $test$plusargs("break");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < 30000; cycle++) begin
      @(negedge clk);
      // A row of twelfth bits is seen by reads from the cycle after its request
      if (upper_pending) begin
        for (int m = 0; m < 4; m++) begin
          model_upper[m][upper_pending_row] = upper_pending_bits[m];
          upper_known[m][upper_pending_row] = 1'b1;
        end
      end
      upper_write = $urandom_range(0, 2) == 0;
      upper_row = 8'($urandom_range(0, 15));
      upper_bits = 8'($urandom);
      for (int m = 0; m < 4; m++) begin
        ce[m] = $urandom_range(0, 3) != 0;
        we[m] = $urandom_range(0, 2) == 0;
        row[m] = 8'($urandom_range(0, 15));
        wdata_rgb[m] = {sample(1'b0), sample(1'b0), sample(1'b0)};
        wdata_ycgco[m] = {sample(1'b1), sample(1'b1), sample(1'b1)};
      end
      @(posedge clk);
      upper_pending = upper_write;
      upper_pending_row = upper_row;
      upper_pending_bits = upper_bits;
      for (int m = 0; m < 4; m++) begin
        if (ce[m] && we[m]) begin
          model_rgb[m][row[m]] = wdata_rgb[m];
          model_ycgco[m][row[m]] = wdata_ycgco[m];
          written[m][row[m]] = 1'b1;
        end
      end
    end
    repeat (4) @(posedge clk);
    if (errors == 0 && checked > 10000) $display("PASS tb_act_recon_store (%0d reads)", checked);
    else $display("FAIL tb_act_recon_store: %0d errors in %0d reads", errors, checked);
    $finish;
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (pending[m][1]) begin
        checked++;
        if (rdata_rgb[m] !== pending_rgb[m][1] || rdata_ycgco[m] !== (broken ? ~pending_ycgco[m][1] : pending_ycgco[m][1])) begin
          errors++;
          if (errors < 10) $display("ERROR macro %0d: rgb %h want %h, ycgco %h want %h", m, rdata_rgb[m], pending_rgb[m][1], rdata_ycgco[m], pending_ycgco[m][1]);
        end
      end
      pending[m][1] <= pending[m][0];
      pending_rgb[m][1] <= pending_rgb[m][0];
      pending_ycgco[m][1] <= pending_ycgco[m][0];
      pending[m][0] <= ce[m] && !we[m] && written[m][row[m]] && upper_known[m][row[m]];
      pending_rgb[m][0] <= model_rgb[m][row[m]];
      pending_ycgco[m][0] <= {model_upper[m][row[m]][1], model_ycgco[m][row[m]][34:24],
                              model_upper[m][row[m]][0], model_ycgco[m][row[m]][22:0]};
    end
  end
endmodule
