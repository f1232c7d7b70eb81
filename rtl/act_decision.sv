// Rate-distortion decision between RGB and YCgCo-R
module act_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [39:0] dist_rgb,
  input  logic [39:0] dist_ycgco,
  input  logic [19:0] rate_rgb,
  input  logic [19:0] rate_ycgco,
  input  logic [15:0] lambda,
  output logic [39:0] cost_rgb,
  output logic [39:0] cost_ycgco,
  output logic        select_ycgco,
  output logic        select_valid
);

  // weighted rates
  logic        product_valid;
  logic [35:0] product_rgb;
  logic [35:0] product_ycgco;
  logic [39:0] held_dist_rgb;
  logic [39:0] held_dist_ycgco;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product_rgb <= lambda * rate_rgb;
      product_ycgco <= lambda * rate_ycgco;
      held_dist_rgb <= dist_rgb;
      held_dist_ycgco <= dist_ycgco;
    end
  end

  // costs
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      cost_rgb <= held_dist_rgb + 40'(product_rgb);
      cost_ycgco <= held_dist_ycgco + 40'(product_ycgco);
    end
  end

  // The select is only the borrow of cost_ycgco - cost_rgb, so that the path
  // from the cost registers to the two select queues keeps its margin for ECO-1.
  // Ties go to RGB.
  assign select_ycgco = cost_ycgco < cost_rgb;

endmodule
