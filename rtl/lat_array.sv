module lat_array
  import fpn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // step slot from the sequencer
  input  logic                   step_start,
  input  logic                   step_first,
  input  logic                   step_half,
  input  logic [2:0]             step_offset,
  input  logic [2:0]             step_pair,
  input  logic [3:0]             words_per_pixel,
  output logic                   busy,

  // weights
  input  logic [63:0]            weight_head,
  output logic                   weight_pop,
  input  logic [LANES*32-1:0]    bias_head,

  // lateral input buffer
  output logic                   input_read,
  output logic [7:0]             input_address,
  input  logic [127:0]           input_data,

  // partial sums
  output logic                   psum_read,
  output logic [5:0]             psum_read_address,
  input  logic [1:0][63:0]       psum_read_data,
  output logic                   psum_write,
  output logic [5:0]             psum_write_address,
  output logic [1:0][63:0]       psum_write_data
);

  // read address stage
  logic       read_valid;
  logic [4:0] read_pixel;
  logic       read_first;
  logic       read_half;
  logic [2:0] read_pair;
  logic       read_next;

  assign read_next = step_start || (read_valid && read_pixel != 5'd31);
  assign busy = read_next || read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      input_read <= 1'b0;
    end else begin
      read_valid <= read_next;
      input_read <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      read_pixel <= 5'd0;
      read_first <= step_first;
      read_half <= step_half;
      read_pair <= step_pair;
    end else if (read_valid) begin
      read_pixel <= read_pixel + 5'd1;
    end
  end

  // idle address is 0, because the feature ingress shares the pins
  always_ff @(posedge clk) begin
    if (step_start) begin
      input_address <= 8'(step_offset);
    end else if (read_next) begin
      input_address <= input_address + 8'(words_per_pixel);
    end else begin
      input_address <= 8'd0;
    end
  end

  // access stage
  logic [LANES-1:0] access_valid;
  logic [4:0]       access_pixel;
  logic             access_first;
  logic             access_half;
  logic [2:0]       access_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
    end else begin
      access_valid <= {LANES{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      access_pixel <= read_pixel;
      access_first <= read_first;
      access_half <= read_half;
      access_pair <= read_pair;
    end
  end

  // activation pair, one copy for each lane
  logic [LANES-1:0]           capture_valid;
  logic [LANES-1:0]           capture_first;
  logic [LANES-1:0][1:0][7:0] activation;
  logic [LANES-1:0][1:0][7:0] weight;
  logic [5:0]                 capture_tag;
  logic                       new_step;

  assign new_step = access_valid[0] && access_pixel == 5'd0;
  assign weight_pop = new_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (access_valid[l]) begin
        activation[l] <= input_data[16*access_pair +: 16];
        capture_first[l] <= access_first;
      end
      if (access_valid[l] && access_pixel == 5'd0) begin
        weight[l] <= weight_head[16*l +: 16];
      end
    end
    if (access_valid[0]) begin
      capture_tag <= {access_half, access_pixel};
    end
  end

  // partial sum read, timed to meet the adder stage
  always_ff @(posedge clk) begin
    if (rst) begin
      psum_read <= 1'b0;
    end else begin
      psum_read <= access_valid[0] && !access_first;
    end
  end

  always_ff @(posedge clk) begin
    psum_read_address <= access_valid[0] && !access_first ? {access_half, access_pixel} : 6'd0;
  end

  // products
  logic [LANES-1:0]            product_valid;
  logic [LANES-1:0]            product_first;
  logic [5:0]                  product_tag;
  logic [LANES-1:0][1:0][15:0] products;
  logic [LANES-1:0][31:0]      bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= '0;
    end else begin
      product_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (capture_valid[l]) begin
        for (int i = 0; i < 2; i++) begin
          products[l][i] <= 16'($signed(weight[l][i]) * $signed(activation[l][i]));
        end
        product_first[l] <= capture_first[l];
      end
      if (capture_valid[l] && capture_first[l] && capture_tag[4:0] == 5'd0) begin
        bias[l] <= bias_head[32*l +: 32];
      end
    end
    if (capture_valid[0]) begin
      product_tag <= capture_tag;
    end
  end

  // accumulate and write back
  logic [LANES-1:0][31:0] base;
  logic [LANES-1:0][31:0] write_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      base[l] = product_first[l] ? bias[l] : psum_read_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_write <= 1'b0;
    end else begin
      psum_write <= product_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[0]) begin
      psum_write_address <= product_tag;
    end
    for (int l = 0; l < LANES; l++) begin
      if (product_valid[l]) begin
        write_sum[l] <= base[l] + 32'($signed(products[l][0])) + 32'($signed(products[l][1]));
      end
    end
  end

  always_comb begin
    psum_write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      psum_write_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) +: 32] = write_sum[l];
    end
  end

  read_before_use: assert property (@(posedge clk) disable iff (rst)
    product_valid[0] && !product_first[0] |-> $past(psum_read));
  input_before_use: assert property (@(posedge clk) disable iff (rst)
    access_valid[0] |-> $past(input_read));

endmodule
