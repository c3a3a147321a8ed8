module smooth_array
  import fpn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // step slot from the sequencer
  input  logic                   step_start,
  input  logic                   step_first,
  input  logic                   step_half,
  input  logic [5:0]             step_channel,
  input  logic [2:0]             step_row_valid,
  input  logic [2:0][1:0]        step_row_bank,

  // weights
  input  logic [9*LANES*8-1:0]   tap_head,
  output logic                   tap_pop,
  input  logic [LANES*32-1:0]    bias_head,

  // merged banks
  output logic [3:0]             bank_read,
  output logic [3:0][7:0]        bank_address,
  input  logic [3:0][63:0]       bank_data,

  // partial sums
  output logic                   psum_read,
  output logic [5:0]             psum_read_address,
  input  logic [1:0][63:0]       psum_read_data,
  output logic                   psum_write,
  output logic [5:0]             psum_write_address,
  output logic [1:0][63:0]       psum_write_data
);

  localparam int CHANNEL_BITS = $clog2(LANES);
  localparam int COLUMN_BITS = $clog2(COLUMNS_PER_WORD);

  // read address stage
  logic                   read_valid;
  logic [4:0]             read_column;
  logic [5:0]             read_tag;
  logic                   read_first;
  logic [5:0]             read_channel;
  logic [2:0]             read_row_valid;
  logic [2:0][1:0]        read_row_bank;
  logic                   read_next;
  logic [4:0]             next_column;
  logic [7:0]             next_address;
  logic [2:0]             next_row_valid;
  logic [2:0][1:0]        next_row_bank;
  logic [5:0]             next_channel;
  logic [2:0]             read_slot;
  logic [3:0]             next_bank;

  assign read_next = step_start || (read_valid && read_column != 5'd31);
  assign next_column = step_start ? 5'd0 : read_column + 5'd1;
  assign next_channel = step_start ? step_channel : read_channel;
  assign next_row_valid = step_start ? step_row_valid : read_row_valid;
  assign next_row_bank = step_start ? step_row_bank : read_row_bank;
  assign next_address = 8'({next_channel[5:CHANNEL_BITS], next_column[4:COLUMN_BITS]});

  always_comb begin
    next_bank = '0;
    for (int r = 0; r < 3; r++) begin
      if (read_next && next_row_valid[r]) begin
        next_bank[next_row_bank[r]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      bank_read <= '0;
    end else begin
      read_valid <= read_next;
      bank_read <= next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_column <= next_column;
      read_tag <= {step_start ? step_half : read_tag[5], next_column - 5'd1};
      read_channel <= next_channel;
      read_row_valid <= next_row_valid;
      read_row_bank <= next_row_bank;
      read_slot <= step_start ? 3'b001 : {read_slot[1:0], read_slot[2]};
    end
    if (step_start) begin
      read_first <= step_first;
    end
  end

  // unused banks see address 0
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= next_bank[b] ? next_address : 8'd0;
    end
  end

  // bank access stage
  logic [LANES-1:0]       access_valid;
  logic [LANES-1:0][2:0]  access_slot;
  logic [4:0]             access_column;
  logic [5:0]             access_tag;
  logic                   access_first;
  logic [CHANNEL_BITS-1:0] access_lane;
  logic [2:0]             access_row_valid;
  logic [2:0][1:0]        access_row_bank;
  logic [2:0][COLUMN_BITS-1:0] access_row_column;
  logic [2:0][7:0]        column_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
    end else begin
      access_valid <= {LANES{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      access_slot <= {LANES{read_slot}};
      access_column <= read_column;
      access_tag <= read_tag;
      access_first <= read_first;
      access_lane <= read_channel[CHANNEL_BITS-1:0];
      access_row_valid <= read_row_valid;
      access_row_bank <= read_row_bank;
      access_row_column <= {3{read_column[COLUMN_BITS-1:0]}};
    end
  end

  // rows outside the image read as zero
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      column_bytes[r] = '0;
      if (access_row_valid[r]) begin
        column_bytes[r] = bank_data[access_row_bank[r]][8*(LANES*access_row_column[r] + 32'(access_lane)) +: 8];
      end
    end
  end

  // window stage, one copy for each lane, with valid copied for each row and slot for each tap column
  logic [LANES-1:0][2:0]       window_valid;
  logic [LANES-1:0][2:0][2:0][2:0] window_slot;
  logic [LANES-1:0][2:0][2:0][7:0] window;
  logic [LANES-1:0]            window_first;
  logic [5:0]                  window_tag;
  logic [LANES-1:0][8:0][7:0]  taps;
  logic [LANES-1:0]            new_step;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      new_step[l] = access_valid[l] && access_slot[l][0] && access_column == 5'd0;
    end
  end

  assign tap_pop = new_step[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        window_valid[l] <= {3{access_valid[l]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (access_valid[l]) begin
        for (int r = 0; r < 3; r++) begin
          for (int s = 0; s < 3; s++) begin
            if (access_slot[l][s]) begin
              window[l][r][s] <= column_bytes[r];
            end
          end
          window_slot[l][r] <= {3{access_slot[l]}};
        end
        window_first[l] <= access_first;
      end
      if (new_step[l]) begin
        taps[l] <= tap_head[72*l +: 72];
      end
    end
    if (access_valid[0]) begin
      window_tag <= access_tag;
    end
  end

  // tap select and products
  logic [LANES-1:0]                   product_valid;
  logic [LANES-1:0]                   product_first;
  logic [5:0]                         product_tag;
  logic [LANES-1:0][8:0][15:0]        products;
  logic [LANES-1:0][2:0][2:0][7:0]    tap_data;

  // slot s holds the newest column, slot s+2 the centre, slot s+1 the oldest
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 3; r++) begin
        tap_data[l][r][2] = '0;
        tap_data[l][r][1] = '0;
        tap_data[l][r][0] = '0;
        for (int s = 0; s < 3; s++) begin
          if (window_slot[l][r][2][s]) begin
            tap_data[l][r][2] = window[l][r][s];
          end
          if (window_slot[l][r][1][s]) begin
            tap_data[l][r][1] = window[l][r][(s+2)%3];
          end
          if (window_slot[l][r][0][s]) begin
            tap_data[l][r][0] = window[l][r][(s+1)%3];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        product_valid[l] <= window_valid[l][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 3; r++) begin
        if (window_valid[l][r]) begin
          for (int c = 0; c < 3; c++) begin
            products[l][3*r+c] <= 16'($signed(taps[l][3*r+c]) * $signed(tap_data[l][r][c]));
          end
        end
      end
      if (window_valid[l][0]) begin
        product_first[l] <= window_first[l];
      end
    end
    if (window_valid[0][0]) begin
      product_tag <= window_tag;
    end
  end

  // partial sum read, timed to meet the adder stage
  always_ff @(posedge clk) begin
    if (rst) begin
      psum_read <= 1'b0;
    end else begin
      psum_read <= window_valid[0][0] && !window_first[0];
    end
  end

  always_ff @(posedge clk) begin
    psum_read_address <= window_valid[0][0] && !window_first[0] ? window_tag : 6'd0;
  end

  // adder trees, first flag copied for each four bits of the base
  logic [LANES-1:0]             tree_valid;
  logic [LANES-1:0][7:0]        tree_first;
  logic [5:0]                   tree_tag;
  logic [LANES-1:0][19:0]       tree_sum;
  logic [LANES-1:0]             tree_sign;
  logic [LANES-1:0][19:0]       tree_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tree_next[l] = '0;
      for (int t = 0; t < 9; t++) begin
        tree_next[l] = tree_next[l] + 20'($signed(products[l][t]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (product_valid[l]) begin
        tree_sum[l] <= tree_next[l];
        tree_sign[l] <= tree_next[l][19];
        tree_first[l] <= {8{product_first[l]}};
      end
    end
    if (product_valid[0]) begin
      tree_tag <= product_tag;
    end
  end

  // bias of a group's first step
  logic [LANES-1:0][31:0] bias;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (product_valid[l] && product_first[l] && product_tag[4:0] == 5'd31) begin
        bias[l] <= bias_head[32*l +: 32];
      end
    end
  end

  // accumulate and write back, with the top six bits of the extension taken from the sign copy
  logic [LANES-1:0][31:0] base;
  logic [LANES-1:0][31:0] write_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < 8; n++) begin
        base[l][4*n +: 4] = tree_first[l][n] ? bias[l][4*n +: 4] : psum_read_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) + 4*n +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_write <= 1'b0;
    end else begin
      psum_write <= tree_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid[0]) begin
      psum_write_address <= tree_tag;
    end
    for (int l = 0; l < LANES; l++) begin
      if (tree_valid[l]) begin
        write_sum[l] <= base[l] + {{6{tree_sign[l]}}, 26'($signed(tree_sum[l]))};
      end
    end
  end

  always_comb begin
    psum_write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      psum_write_data[l / LANES_PER_FILE][32*(l % LANES_PER_FILE) +: 32] = write_sum[l];
    end
  end

  // the write address is the read tag five registers later
  write_follows_read: assert property (@(posedge clk) disable iff (rst)
    psum_write |-> $past(read_valid, 5) && psum_write_address == $past(read_tag, 5));
  write_within_bound: assert property (@(posedge clk) disable iff (rst)
    $past(read_valid, 5) |-> psum_write);
  read_before_use: assert property (@(posedge clk) disable iff (rst)
    tree_valid[0] && !tree_first[0][0] |-> $past(psum_read));

endmodule
