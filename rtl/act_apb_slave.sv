// APB4 slave on pclk, passing each access to the core clock domain. An access
// raises req with its address, write flag, data and strobes held in pclk flops
// (a qualified crossing), waits for the synchronized ack, returns the response
// that the core holds while ack is high, and waits for ack to fall before the
// next access. While the core is in reset, or when its reset cuts a handshake,
// the access ends at once with PSLVERR.
module act_apb_slave (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  // An access starts in its setup phase, or in its access phase when the setup
  // phase fell in the APB reset, so PENABLE is not needed. PADDR[1:0] is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [9:0]  req_address,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_in_reset
);

  // crossings from the core clock
  // These synchronizers keep running through the APB reset, so that the first
  // access after it sees the core and its ack as they are.
  logic ack_sync;
  logic core_reset_sync;

  act_sync2 u_sync_ack (
    .clk(pclk),
    .rst(1'b0),
    .d  (ack),
    .q  (ack_sync)
  );

  act_sync2 u_sync_core_reset (
    .clk(pclk),
    .rst(1'b0),
    .d  (core_in_reset),
    .q  (core_reset_sync)
  );

  // access state
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RELEASE
  } state_t;

  state_t state;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        IDLE: begin
          if (apb_psel && !ack_sync) begin
            if (core_reset_sync) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              state <= REQUEST;
              req <= 1'b1;
            end
          end
        end
        REQUEST: begin
          if (core_reset_sync) begin
            state <= RELEASE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= RELEASE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= resp_error;
            apb_prdata <= resp_rdata;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, held while req is high
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      req_address <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

endmodule
