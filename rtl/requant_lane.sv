module requant_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [31:0] sum,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic [30:0] round,
  input  logic [47:0] limit_mask,
  output logic        valid_out,
  output logic [7:0]  result
);

  logic               product_valid;
  logic signed [40:0] product_low;
  logic signed [40:0] product_high;
  logic               scaled_valid;
  logic signed [47:0] scaled;
  logic [7:0]         shifted;
  logic               above;
  logic               below;

  // partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      product_low <= $signed(sum) * $signed({1'b0, scale[7:0]});
      product_high <= $signed(sum) * $signed({1'b0, scale[15:8]});
    end
  end

  // full product and rounding
  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      scaled <= 48'(product_low) + (48'(product_high) <<< 8) + 48'(round);
    end
  end

  // shift and saturate
  assign shifted = 8'(scaled >>> shift);
  assign above = !scaled[47] && |(scaled & limit_mask);
  assign below = scaled[47] && !(&(scaled | ~limit_mask));
  assign valid_out = scaled_valid;

  always_comb begin
    if (above) begin
      result = 8'h7f;
    end else if (below) begin
      result = 8'h80;
    end else begin
      result = shifted;
    end
  end

endmodule
