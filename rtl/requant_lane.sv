module requant_lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid_in,
  input  logic [1:0][31:0] sum,
  input  logic [3:0][15:0] scale,
  input  logic [31:0]      shift_select,
  input  logic [30:0]      round,
  input  logic [47:0]      limit_mask,
  output logic             valid_out,
  output logic [7:0]       result
);

  logic               product_valid;
  logic signed [40:0] product_low;
  logic signed [40:0] product_high;
  logic signed [40:0] product_low_next;
  logic signed [40:0] product_high_next;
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

  // each product takes its own copy of the sum and one copy of the scale for each byte of the sum, to hold register fanout down
  always_comb begin
    product_low_next = $signed(sum[0][31:24]) * $signed({1'b0, scale[3][7:0]}) <<< 24;
    product_high_next = $signed(sum[1][31:24]) * $signed({1'b0, scale[3][15:8]}) <<< 24;
    for (int b = 0; b < 3; b++) begin
      product_low_next = product_low_next + ($signed({1'b0, sum[0][8*b +: 8]}) * $signed({1'b0, scale[b][7:0]}) <<< 8*b);
      product_high_next = product_high_next + ($signed({1'b0, sum[1][8*b +: 8]}) * $signed({1'b0, scale[b][15:8]}) <<< 8*b);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      product_low <= product_low_next;
      product_high <= product_high_next;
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

  // shift and saturate, with the shift count one-hot so that no select bit drives a whole mux level
  always_comb begin
    shifted = '0;
    for (int k = 0; k < 32; k++) begin
      if (shift_select[k]) begin
        shifted = shifted | scaled[k +: 8];
      end
    end
  end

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
