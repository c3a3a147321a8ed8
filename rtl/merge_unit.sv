module merge_unit
  import fpn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // drain from the sequencer
  input  logic                        drain_start,
  input  logic                        drain_half,
  input  logic [1:0]                  drain_bank,
  input  logic [GROUP_BITS-1:0]       drain_group,
  input  logic                        drain_last,
  input  logic                        drain_left_edge,
  input  logic [5:0]                  drain_column_limit,
  input  logic                        drain_coarse,
  input  logic                        drain_coarse_half,
  input  logic [4:0]                  coarse_shift,

  // lateral group header
  input  logic [64*(BIAS_WORDS+3)-1:0] header,
  output logic                        header_pop,

  // lateral partial sums
  output logic                        psum_read,
  output logic [5:0]                  psum_read_address,
  input  logic [1:0][63:0]            psum_read_data,

  // skip buffer
  output logic                        skip_read_next,
  output logic                        skip_read,
  output logic [7:0]                  skip_address,
  input  logic [63:0]                 skip_data,

  // merged banks and output
  output logic [3:0]                  bank_write,
  output logic [3:0][7:0]             bank_address,
  output logic [63:0]                 word,
  output logic                        out_write,
  output logic [7:0]                  out_byte_write,
  output logic                        out_last
);

  localparam int COLUMN_BITS = $clog2(COLUMNS_PER_WORD);
  localparam int SCALE_BASE = 64 * BIAS_WORDS;

  // group copy of scales, taken as the drain starts
  logic [LANES-1:0][31:0]      coarse_factor;
  logic [LANES-1:0][3:0][15:0] scale;
  logic [LANES-1:0][31:0]      shift_select;
  logic [LANES-1:0][30:0]      round;
  logic [LANES-1:0][47:0]      limit_mask;
  logic [1:0]                  bank;
  logic [GROUP_BITS-1:0]       group;
  logic                        last_group;
  logic                        left_edge;
  logic [5:0]                  column_limit;
  logic                        coarse;
  logic                        coarse_half;

  assign header_pop = drain_start;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      for (int l = 0; l < LANES; l++) begin
        scale[l] <= {4{header[SCALE_BASE + 16*l +: 16]}};
        shift_select[l] <= 32'd1 << header[SCALE_BASE + 128 + 8*l +: 5];
        round[l] <= header[SCALE_BASE + 128 + 8*l +: 5] == 5'd0 ? 31'd0 : 31'd1 << (header[SCALE_BASE + 128 + 8*l +: 5] - 5'd1);
        limit_mask[l] <= {48{1'b1}} << (6'(header[SCALE_BASE + 128 + 8*l +: 5]) + 6'd7);
        coarse_factor[l] <= drain_coarse ? 32'(header[SCALE_BASE + 64 + 16*l +: 16]) << coarse_shift : 32'd0;
      end
      bank <= drain_bank;
      group <= drain_group;
      last_group <= drain_last;
      left_edge <= drain_left_edge;
      column_limit <= drain_column_limit;
      coarse <= drain_coarse;
      coarse_half <= drain_coarse_half;
    end
  end

  // read address stage
  logic       read_valid;
  logic [4:0] read_pixel;
  logic       read_half;
  logic       read_next;
  logic [4:0] next_pixel;
  logic       next_coarse;
  logic       next_skip;

  assign read_next = drain_start || (read_valid && read_pixel != 5'd31);
  assign next_pixel = drain_start ? 5'd0 : read_pixel + 5'd1;
  assign next_coarse = drain_start ? drain_coarse : coarse;
  assign next_skip = read_next && next_coarse && next_pixel[COLUMN_BITS:0] == '0;
  assign skip_read_next = next_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      psum_read <= 1'b0;
      skip_read <= 1'b0;
    end else begin
      read_valid <= read_next;
      psum_read <= read_next;
      skip_read <= next_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_pixel <= next_pixel;
      read_half <= drain_start ? drain_half : read_half;
    end
    psum_read_address <= read_next ? {drain_start ? drain_half : read_half, next_pixel} : 6'd0;
    skip_address <= next_skip ? 8'({drain_start ? drain_coarse_half : coarse_half, drain_start ? drain_group : group, next_pixel[4:COLUMN_BITS+1]}) : 8'd0;
  end

  // access stage, valid copied for each lane
  logic [LANES-1:0] access_valid;
  logic [4:0]       access_pixel;
  logic             access_skip;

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
      access_skip <= skip_read;
    end
  end

  // capture stage
  logic [LANES-1:0]                  capture_valid;
  logic [4:0]                        capture_pixel;
  logic [LANES-1:0][COLUMN_BITS-1:0] capture_column;
  logic [LANES-1:0][31:0]            lateral;
  logic [63:0]                       coarse_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid[0]) begin
      capture_pixel <= access_pixel;
    end
    for (int l = 0; l < LANES; l++) begin
      if (access_valid[l]) begin
        capture_column[l] <= access_pixel[COLUMN_BITS:1];
        lateral[l] <= psum_read_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) +: 32];
      end
    end
    // without a coarse input the skip buffer is never read, so its output is cleared here
    if (access_valid[0] && access_skip) begin
      coarse_word <= skip_data;
    end else if (access_valid[0] && !coarse) begin
      coarse_word <= '0;
    end
  end

  // coarse term
  logic [LANES-1:0]       term_valid;
  logic [4:0]             term_pixel;
  logic [LANES-1:0][31:0] term_lateral;
  logic [LANES-1:0][31:0] term_coarse;
  logic [LANES-1:0][7:0]  coarse_byte;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      coarse_byte[l] = coarse_word[8*(LANES*capture_column[l] + l) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= '0;
    end else begin
      term_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid[0]) begin
      term_pixel <= capture_pixel;
    end
    for (int l = 0; l < LANES; l++) begin
      if (capture_valid[l]) begin
        term_lateral[l] <= lateral[l];
        term_coarse[l] <= 32'($signed(coarse_byte[l]) * $signed({1'b0, coarse_factor[l]}));
      end
    end
  end

  // merged sum, one copy for each scale byte
  logic [LANES-1:0]            sum_valid;
  logic [4:0]                  sum_pixel;
  logic [LANES-1:0][1:0][31:0] sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid[0]) begin
      sum_pixel <= term_pixel;
    end
    for (int l = 0; l < LANES; l++) begin
      if (term_valid[l]) begin
        sum[l] <= {2{term_lateral[l] + term_coarse[l]}};
      end
    end
  end

  // requantization
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][7:0]  result;
  logic [1:0][4:0]        delay_pixel;
  logic [1:0]             delay_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    requant_lane u_requant (
      .clk         (clk),
      .rst         (rst),
      .valid_in    (sum_valid[l]),
      .sum         (sum[l]),
      .scale       (scale[l]),
      .shift_select(shift_select[l]),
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
      delay_valid <= {delay_valid[0], sum_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid[0]) begin
      delay_pixel[0] <= sum_pixel;
    end
    if (delay_valid[0]) begin
      delay_pixel[1] <= delay_pixel[0];
    end
  end

  // pack and write
  logic in_image;
  logic word_done;

  assign in_image = !(left_edge && delay_pixel[1] < 5'd2) && 6'(delay_pixel[1]) < column_limit;
  assign word_done = delay_valid[1] && delay_pixel[1][COLUMN_BITS-1:0] == '1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l]) begin
        for (int c = 0; c < COLUMNS_PER_WORD; c++) begin
          if (32'(delay_pixel[1][COLUMN_BITS-1:0]) == c) begin
            word[8*(LANES*c + l) +: 8] <= in_image ? result[l] : 8'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
      out_write <= 1'b0;
      out_byte_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write[b] <= word_done && 32'(bank) == b;
      end
      out_write <= word_done;
      out_byte_write <= {8{word_done}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= word_done && 32'(bank) == b ? 8'({group, delay_pixel[1][4:COLUMN_BITS]}) : 8'd0;
    end
    if (word_done) begin
      out_last <= last_group && delay_pixel[1] == 5'd31;
    end
  end

  // a word is written eight cycles after the read of its last pixel
  write_follows_read: assert property (@(posedge clk) disable iff (rst)
    out_write |-> $past(psum_read, 7) && $past(psum_read_address[COLUMN_BITS-1:0], 7) == '1);
  read_within_bound: assert property (@(posedge clk) disable iff (rst)
    $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '1, 7) |-> out_write);
  first_within_bound: assert property (@(posedge clk) disable iff (rst)
    $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '0, 6 + COLUMNS_PER_WORD) |-> out_write);
  read_before_use: assert property (@(posedge clk) disable iff (rst)
    access_valid[0] |-> $past(psum_read));
  skip_before_use: assert property (@(posedge clk) disable iff (rst)
    access_valid[0] && access_skip |-> $past(skip_read));

endmodule
