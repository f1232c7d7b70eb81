// Register file in the core clock domain. It serves the accesses that the APB
// slave passes over by the request/acknowledge handshake, keeps the staged
// settings, and applies them by a commit, which copies the staged rate tables
// into the inactive bank and flips the active bank. A commit waits, with
// COMMIT_PENDING set, until no unit in flight uses the bank it would overwrite.
module act_regfile (
  input  logic                  clk,
  input  logic                  rst,

  // handshake with the APB slave
  input  logic                  req,
  input  logic [9:0]            req_address,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  input  logic [3:0]            req_strb,
  output logic                  ack,
  output logic [31:0]           resp_rdata,
  output logic                  resp_error,
  output logic                  core_in_reset,

  // settings of the unit that enters
  output logic [15:0]           lambda,
  output logic [2:0][5:0]       qp_offset_rgb,
  output logic [2:0][5:0]       qp_offset_ycgco,
  output logic                  active_bank,

  // bank use and table reads
  input  logic                  unit_enter,
  input  logic                  rate_done,
  input  logic                  rate_done_bank,
  input  logic                  table_bank,
  output logic [1:0][15:0][7:0] table_entries
);

  localparam logic [31:0] ID_VALUE = 32'h4143_5401;
  localparam logic [15:0] LAMBDA_RESET = 16'h0040;
  localparam logic [2:0][5:0] OFFSET_RGB_RESET = {6'd0, 6'd0, 6'd0};
  localparam logic [2:0][5:0] OFFSET_YCGCO_RESET = {6'h03, 6'h01, 6'h3b};

  // Every entry e of both tables resets to 2 + 6e.
  function automatic logic [1:0][15:0][7:0] default_tables();
    logic [1:0][15:0][7:0] entries;
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 16; e++) begin
        entries[t][e] = 8'(2 + 6 * e);
      end
    end
    return entries;
  endfunction

  localparam logic [1:0][15:0][7:0] TABLES_RESET = default_tables();

  // request from the APB clock
  // The synchronizer keeps running through the core reset, so that after the
  // reset a request that the reset cut is seen high and is never replayed.
  logic req_sync;

  act_sync2 u_sync_req (
    .clk(clk),
    .rst(1'b0),
    .d  (req),
    .q  (req_sync)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // handshake state
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   execute;

  assign execute = (state == IDLE) && req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // address decode
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_lambda;
  logic is_offset_rgb;
  logic is_offset_ycgco;
  logic is_rate;
  logic known_address;
  logic settings_write;
  logic access_error;
  logic write_enable;

  logic                  pending;
  logic [15:0]           staged_lambda;
  logic [2:0][5:0]       staged_offset_rgb;
  logic [2:0][5:0]       staged_offset_ycgco;
  logic [1:0][15:0][7:0] staged_tables;

  assign is_id = req_address == 10'd0;
  assign is_ctrl = req_address == 10'd1;
  assign is_status = req_address == 10'd2;
  assign is_lambda = req_address == 10'd3;
  assign is_offset_rgb = req_address == 10'd4;
  assign is_offset_ycgco = req_address == 10'd5;
  assign is_rate = req_address[9:4] == 6'd0 && req_address[3];
  assign known_address = is_id || is_ctrl || is_status || is_lambda || is_offset_rgb || is_offset_ycgco
                         || is_rate;
  assign settings_write = req_write
                          && (is_ctrl || is_lambda || is_offset_rgb || is_offset_ycgco || is_rate);
  assign access_error = !known_address || (pending && settings_write);
  assign write_enable = execute && req_write && !access_error;

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_status) begin
      read_data[0] = pending;
      read_data[2] = active_bank;
    end else if (is_lambda) begin
      read_data[15:0] = staged_lambda;
    end else if (is_offset_rgb) begin
      for (int c = 0; c < 3; c++) begin
        read_data[8 * c +: 6] = staged_offset_rgb[c];
      end
    end else if (is_offset_ycgco) begin
      for (int c = 0; c < 3; c++) begin
        read_data[8 * c +: 6] = staged_offset_ycgco[c];
      end
    end else if (is_rate) begin
      read_data = staged_tables[req_address[2]][4 * req_address[1:0] +: 4];
    end
  end

  // The response stays in place through a core reset, so that an access that
  // the core has acknowledged ends with the values it was given.
  always_ff @(posedge clk) begin
    if (execute) begin
      resp_rdata <= (req_write || access_error) ? 32'd0 : read_data;
      resp_error <= access_error;
    end
  end

  // staged settings
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_lambda <= LAMBDA_RESET;
      staged_offset_rgb <= OFFSET_RGB_RESET;
      staged_offset_ycgco <= OFFSET_YCGCO_RESET;
      staged_tables <= TABLES_RESET;
    end else if (write_enable) begin
      for (int i = 0; i < 4; i++) begin
        if (req_strb[i]) begin
          if (is_lambda && i < 2) begin
            staged_lambda[8 * i +: 8] <= req_wdata[8 * i +: 8];
          end
          if (is_offset_rgb && i < 3) begin
            staged_offset_rgb[i] <= req_wdata[8 * i +: 6];
          end
          if (is_offset_ycgco && i < 3) begin
            staged_offset_ycgco[i] <= req_wdata[8 * i +: 6];
          end
          if (is_rate) begin
            staged_tables[req_address[2]][4 * req_address[1:0] + i] <= req_wdata[8 * i +: 8];
          end
        end
      end
    end
  end

  // bank use, counted from a unit's first beat to the end of its rate sum
  logic [1:0][3:0] use_count;
  logic [1:0]      enter_bank;
  logic [1:0]      leave_bank;
  logic            inactive_free;

  // The packer stores the bank of the first beat's cycle but raises unit_enter a
  // cycle later, after a commit at the first beat's edge may have flipped
  // active_bank. So the unit is counted in the bank of the cycle before, and that
  // bank counts as used in the unit_enter cycle already.
  logic entered_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      entered_bank <= 1'b0;
    end else begin
      entered_bank <= active_bank;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      enter_bank[b] = unit_enter && entered_bank == 1'(b);
      leave_bank[b] = rate_done && rate_done_bank == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      use_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        use_count[b] <= use_count[b] + 4'(enter_bank[b]) - 4'(leave_bank[b]);
      end
    end
  end

  assign inactive_free = use_count[~active_bank] == 4'd0 && !enter_bank[~active_bank];

  // commit
  logic commit_request;
  logic commit;

  assign commit_request = write_enable && is_ctrl && req_strb[0] && req_wdata[0];
  assign commit = (commit_request || pending) && inactive_free;

  logic [1:0][1:0][15:0][7:0] bank_tables;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      active_bank <= 1'b0;
      lambda <= LAMBDA_RESET;
      qp_offset_rgb <= OFFSET_RGB_RESET;
      qp_offset_ycgco <= OFFSET_YCGCO_RESET;
      bank_tables <= {TABLES_RESET, TABLES_RESET};
    end else if (commit) begin
      pending <= 1'b0;
      active_bank <= ~active_bank;
      lambda <= staged_lambda;
      qp_offset_rgb <= staged_offset_rgb;
      qp_offset_ycgco <= staged_offset_ycgco;
      bank_tables[~active_bank] <= staged_tables;
    end else if (commit_request) begin
      pending <= 1'b1;
    end
  end

  assign table_entries = bank_tables[table_bank];

endmodule
