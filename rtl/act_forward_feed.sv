// Row-pass feed of both forward engines
//
// For each component block the feed reads the unit's pixel words, four at an address, from
// its original bank, lifts them to YCgCo-R and hands the selected component of both color
// spaces to the two forward engines in lock-step, LANES samples a beat. Reads are issued
// against free places in a small buffer, so the fixed read and lifting latency never meets
// a stalled engine. With two lanes each buffered group of four leaves in two beats.
module act_forward_feed #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Block to stream
  input  logic                  block_valid,
  input  logic                  block_bank,
  input  logic [1:0]            block_component,
  input  logic [7:0]            block_last,
  output logic                  block_done,

  // Original store
  output logic                  orig_read,
  output logic                  orig_bank,
  output logic [7:0]            orig_addr,
  input  logic [1:0][3:0][33:0] orig_rdata,

  // Forward engines
  output logic                  engine_valid,
  input  logic                  ready_rgb,
  input  logic                  ready_ycgco,
  output logic [LANES-1:0][15:0] data_rgb,
  output logic [LANES-1:0][15:0] data_ycgco
);

  // Places for the read and lifting latency; with two lanes a group lasts two beats.
  localparam int DEPTH = LANES == 4 ? 7 : 4;
  localparam int ENTRY = 4 * 11 + 4 * 12;

  logic [7:0]       group;
  logic             issue;
  logic [2:0]       in_flight;
  logic [2:0]       buffered;
  logic [2:0]       read_valid;
  logic [1:0]       read_bank;
  logic [2:0][1:0]  read_component;
  logic             lift_valid;
  logic [1:0]       lift_component;
  logic [3:0][10:0] lift_g;
  logic [3:0][10:0] lift_b;
  logic [3:0][10:0] lift_r;
  logic [3:0][10:0] held_rgb;
  logic             lifted_valid;
  logic [3:0][11:0] lifted_y;
  logic [3:0][11:0] lifted_cg;
  logic [3:0][11:0] lifted_co;
  logic [3:0][10:0] select_rgb;
  logic [3:0][11:0] select_ycgco;
  logic             push;
  logic             pop;
  logic             empty;
  logic [ENTRY-1:0] head;

  // Read issue
  assign issue = block_valid && 4'(in_flight) + 4'(buffered) < 4'(DEPTH);
  assign block_done = issue && group == block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= 8'd0;
    end else if (issue) begin
      group <= block_done ? 8'd0 : group + 8'd1;
    end
  end

  assign orig_read = issue;
  assign orig_bank = block_bank;
  assign orig_addr = group;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 3'b000;
      in_flight <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      in_flight <= in_flight + issue - push;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], block_bank};
    read_component <= {read_component[1:0], block_component};
  end

  // The bank's words are registered before the lifting, which fills a cycle of its own.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lift_g[i] <= orig_rdata[read_bank[1]][i][10:0];
      lift_b[i] <= orig_rdata[read_bank[1]][i][21:11];
      lift_r[i] <= orig_rdata[read_bank[1]][i][32:22];
    end
  end

  act_lift_forward #(
    .LANES(4)
  ) u_lift (
    .clk      (clk),
    .rst      (rst),
    .en       (1'b1),
    .in_valid (read_valid[2]),
    .g        (lift_g),
    .b        (lift_b),
    .r        (lift_r),
    .out_valid(lifted_valid),
    .y        (lifted_y),
    .cg       (lifted_cg),
    .co       (lifted_co)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lift_valid <= 1'b0;
    end else begin
      lift_valid <= read_valid[2];
    end
  end

  // The RGB component waits for the lifting, already selected
  always_ff @(posedge clk) begin
    lift_component <= read_component[2];
    case (read_component[2])
      2'd0: held_rgb <= lift_g;
      2'd1: held_rgb <= lift_b;
      default: held_rgb <= lift_r;
    endcase
  end

  lift_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0) lifted_valid == lift_valid);

  // Component select
  assign select_rgb = held_rgb;

  always_comb begin
    case (lift_component)
      2'd0: select_ycgco = lifted_y;
      2'd1: select_ycgco = lifted_cg;
      default: select_ycgco = lifted_co;
    endcase
  end

  assign push = lift_valid;

  act_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .write    (push),
    .push     (push),
    .push_data({select_ycgco, select_rgb}),
    .pop      (pop),
    .head     (head),
    .empty    (empty),
    .count    (buffered)
  );

  // Both engines take a beat together
  logic [3:0][15:0] group_rgb;
  logic [3:0][15:0] group_ycgco;

  assign engine_valid = ~empty & ready_rgb & ready_ycgco;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_rgb[i] = 16'($signed(head[11*i +: 11]));
      group_ycgco[i] = 16'($signed(head[44 + 12*i +: 12]));
    end
  end

  if (LANES == 4) begin : gen_whole
    assign pop = engine_valid;
    assign data_rgb = group_rgb;
    assign data_ycgco = group_ycgco;
  end else begin : gen_halves
    logic upper;

    always_ff @(posedge clk) begin
      if (rst) begin
        upper <= 1'b0;
      end else if (engine_valid) begin
        upper <= ~upper;
      end
    end

    assign pop = engine_valid & upper;
    assign data_rgb = upper ? group_rgb[3:2] : group_rgb[1:0];
    assign data_ycgco = upper ? group_ycgco[3:2] : group_ycgco[1:0];
  end

  lock_step: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~empty |-> ready_rgb == ready_ycgco);

endmodule
