// Ibisbill-ACT, adaptive color transform residual stage
module ibisbill_act (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // Residual from the prediction stage
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [43:0]  res_data,
  input  logic [18:0]  res_header,

  // Levels to the entropy coder
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [63:0]  lvl_data,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [7:0]   lvl_tag,
  output logic         lvl_ycgco,

  // Reconstruction to the intra predictor
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [131:0] rec_data,
  output logic         rec_first,
  output logic         rec_last,
  output logic [7:0]   rec_tag,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched after synthesis, which connects these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // Resets
  logic rst;
  logic prst;

  act_reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  act_reset_sync u_reset_apb (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(scan_mode),
    .rst      (prst)
  );

  // APB side and registers
  logic                  req;
  logic [9:0]            req_address;
  logic                  req_write;
  logic [31:0]           req_wdata;
  logic [3:0]            req_strb;
  logic                  ack;
  logic [31:0]           resp_rdata;
  logic                  resp_error;
  logic                  core_in_reset;
  logic [15:0]           lambda;
  logic [2:0][5:0]       qpoff_rgb;
  logic [2:0][5:0]       qpoff_ycgco;
  logic                  active_bank;
  logic                  unit_enter;
  logic                  rate_done;
  logic                  rate_done_bank;
  logic                  table_bank;
  logic [1:0][15:0][7:0] table_entries;

  act_apb_slave u_apb_slave (
    .pclk         (pclk),
    .prst         (prst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (req),
    .req_address  (req_address),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .ack          (ack),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error),
    .core_in_reset(core_in_reset)
  );

  act_regfile u_regfile (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .req_strb       (req_strb),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .core_in_reset  (core_in_reset),
    .lambda         (lambda),
    .qp_offset_rgb  (qpoff_rgb),
    .qp_offset_ycgco(qpoff_ycgco),
    .active_bank    (active_bank),
    .unit_enter     (unit_enter),
    .rate_done      (rate_done),
    .rate_done_bank (rate_done_bank),
    .table_bank     (table_bank),
    .table_entries  (table_entries)
  );

  // Datapath
  act_core u_core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_header    (res_header),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .lvl_first     (lvl_first),
    .lvl_last      (lvl_last),
    .lvl_tag       (lvl_tag),
    .lvl_ycgco     (lvl_ycgco),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_tag       (rec_tag),
    .lambda        (lambda),
    .qpoff_rgb     (qpoff_rgb),
    .qpoff_ycgco   (qpoff_ycgco),
    .active_bank   (active_bank),
    .table_bank    (table_bank),
    .table_entries (table_entries),
    .unit_enter    (unit_enter),
    .rate_done     (rate_done),
    .rate_done_bank(rate_done_bank)
  );

endmodule
