module out_requant
  import fpn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // drain from the sequencer
  input  logic                         drain_start,
  input  logic                         drain_half,
  input  logic                         drain_last,
  input  logic                         drain_left_edge,
  input  logic [5:0]                   drain_column_limit,

  // smoothing group header
  input  logic [64*(BIAS_WORDS+2)-1:0] header,
  output logic                         header_pop,

  // smoothing partial sums
  output logic                         psum_read,
  output logic [5:0]                   psum_read_address,
  input  logic [1:0][63:0]             psum_read_data,

  // output
  output logic [63:0]                  word,
  output logic                         out_write,
  output logic                         out_last
);

  localparam int COLUMN_BITS = $clog2(COLUMNS_PER_WORD);
  localparam int LAST_PIXEL = SMOOTH_WORDS * COLUMNS_PER_WORD;
  localparam int SCALE_BASE = 64 * BIAS_WORDS;

  // group copy, taken as the drain starts
  logic [LANES-1:0][15:0] scale;
  logic [LANES-1:0][4:0]  shift;
  logic [LANES-1:0][30:0] round;
  logic [LANES-1:0][47:0] limit_mask;
  logic                   last_group;
  logic                   left_edge;
  logic [5:0]             column_limit;

  assign header_pop = drain_start;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      for (int l = 0; l < LANES; l++) begin
        scale[l] <= header[SCALE_BASE + 16*l +: 16];
        shift[l] <= header[SCALE_BASE + 64 + 8*l +: 5];
        round[l] <= header[SCALE_BASE + 64 + 8*l +: 5] == 5'd0 ? 31'd0 : 31'd1 << (header[SCALE_BASE + 64 + 8*l +: 5] - 5'd1);
        limit_mask[l] <= {48{1'b1}} << (6'(header[SCALE_BASE + 64 + 8*l +: 5]) + 6'd7);
      end
      last_group <= drain_last;
      left_edge <= drain_left_edge;
      column_limit <= drain_column_limit;
    end
  end

  // read address stage, pixels 1 to LAST_PIXEL
  logic       read_valid;
  logic [5:0] read_pixel;
  logic       read_half;
  logic       read_next;
  logic [5:0] next_pixel;
  logic       next_half;

  assign read_next = drain_start || (read_valid && read_pixel != 6'(LAST_PIXEL));
  assign next_pixel = drain_start ? 6'd1 : read_pixel + 6'd1;
  assign next_half = drain_start ? drain_half : read_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      psum_read <= 1'b0;
    end else begin
      read_valid <= read_next;
      psum_read <= read_next && next_pixel < 6'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_pixel <= next_pixel;
      read_half <= next_half;
    end
    psum_read_address <= read_next && next_pixel < 6'd31 ? {next_half, next_pixel[4:0]} : 6'd0;
  end

  // access stage
  logic       access_valid;
  logic [5:0] access_pixel;
  logic       access_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      access_pixel <= read_pixel;
      access_read <= psum_read;
    end
  end

  // capture stage
  logic                   capture_valid;
  logic [5:0]             capture_pixel;
  logic [LANES-1:0][31:0] smoothed;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      capture_pixel <= access_pixel;
      // pixels past column 30 are not read
      for (int l = 0; l < LANES; l++) begin
        smoothed[l] <= access_read ? psum_read_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) +: 32] : 32'd0;
      end
    end
  end

  // requantization
  logic [LANES-1:0]      result_valid;
  logic [LANES-1:0][7:0] result;
  logic [1:0][5:0]       delay_pixel;
  logic [1:0]            delay_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    requant_lane u_requant (
      .clk         (clk),
      .rst         (rst),
      .valid_in    (capture_valid),
      .sum         ({2{smoothed[l]}}),
      .scale       ({4{scale[l]}}),
      .shift_select(32'd1 << shift[l]),
      .round       (round[l]),
      .limit_mask  (limit_mask[l]),
      .valid_out   (result_valid[l]),
      .result      (result[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], capture_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      delay_pixel[0] <= capture_pixel;
    end
    if (delay_valid[0]) begin
      delay_pixel[1] <= delay_pixel[0];
    end
  end

  // pack and write
  logic                   in_image;
  logic                   word_done;
  logic [COLUMN_BITS-1:0] slot;

  assign slot = COLUMN_BITS'(delay_pixel[1] - 6'd1);
  assign in_image = delay_pixel[1] < 6'd31 && !(left_edge && delay_pixel[1] < 6'd2) && delay_pixel[1] < column_limit;
  assign word_done = delay_valid[1] && slot == '1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l]) begin
        for (int c = 0; c < COLUMNS_PER_WORD; c++) begin
          if (32'(slot) == c) begin
            word[8*(LANES*c + l) +: 8] <= in_image ? result[l] : 8'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= 1'b0;
    end else begin
      out_write <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      out_last <= last_group && delay_pixel[1] == 6'(LAST_PIXEL);
    end
  end

  read_before_use: assert property (@(posedge clk) disable iff (rst)
    access_valid && access_read |-> $past(psum_read));

endmodule
