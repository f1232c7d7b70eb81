// Rate-distortion decision between RGB and YCgCo-R
//
// The weighted rates are formed when a unit's rate sums are complete, long before its
// distortion, with one multiplier that takes the RGB sum and then the YCgCo-R sum. When
// the distortion sums arrive the costs are registered in one step, and the select is
// the borrow of their difference.
module act_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        rate_valid,
  input  logic [19:0] rate_rgb,
  input  logic [19:0] rate_ycgco,
  // The unit's lambda, held from its rate sums to its select
  input  logic [15:0] lambda,
  input  logic        start,
  input  logic [39:0] dist_rgb,
  input  logic [39:0] dist_ycgco,
  output logic [39:0] cost_rgb,
  output logic [39:0] cost_ycgco,
  output logic        select_ycgco,
  output logic        select_valid
);

  // weighted rates
  logic        weigh_second;
  logic [19:0] weighed_rate;
  logic [35:0] product;
  logic [35:0] product_rgb;
  logic [35:0] product_ycgco;

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_second <= 1'b0;
    end else begin
      weigh_second <= rate_valid;
    end
  end

  assign weighed_rate = weigh_second ? rate_ycgco : rate_rgb;
  assign product = lambda * weighed_rate;

  always_ff @(posedge clk) begin
    if (rate_valid) begin
      product_rgb <= product;
    end
    if (weigh_second) begin
      product_ycgco <= product;
    end
  end

  // costs
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cost_rgb <= dist_rgb + 40'(product_rgb);
      cost_ycgco <= dist_ycgco + 40'(product_ycgco);
    end
  end

  // The select is only the borrow of cost_ycgco - cost_rgb, so that the path
  // from the cost registers to the two select queues keeps its margin for ECO-1.
  // Ties go to RGB.
  assign select_ycgco = cost_ycgco < cost_rgb;

  weighed_first: assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !rate_valid && !weigh_second);

endmodule
