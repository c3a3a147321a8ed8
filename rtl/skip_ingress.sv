module skip_ingress (
  input  logic        clk,
  input  logic        rst,

  // level
  input  logic        start,
  input  logic        running,
  input  logic        coarse_enable,
  input  logic [11:0] height,
  input  logic [7:0]  strips,
  input  logic        free,
  input  logic        free_half,
  input  logic        merge_read_next,
  output logic [1:0]  full,
  output logic        framing_error,

  // skip stream
  input  logic [63:0] skip_tdata,
  input  logic        skip_tvalid,
  output logic        skip_tready,
  input  logic        skip_tlast,

  // skip buffer
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_data
);

  // capture registers
  logic [63:0] captured_data;
  logic        captured_last;
  logic        captured_valid;
  logic        captured_ready;

  always_ff @(posedge clk) begin
    captured_data <= skip_tdata;
    captured_last <= skip_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
      captured_ready <= 1'b0;
    end else begin
      captured_valid <= skip_tvalid;
      captured_ready <= skip_tready;
    end
  end

  // skid buffer
  logic        push;
  logic        pop;
  logic [64:0] head;
  logic [2:0]  count;
  logic [2:0]  count_next;

  assign push = captured_valid && captured_ready;

  stream_fifo #(
    .WIDTH(65),
    .DEPTH(4)
  ) u_fifo (
    .clk      (clk),
    .rst      (rst),
    .push     (push),
    .push_data({captured_last, captured_data}),
    .pop      (pop),
    .head     (head),
    .count    (count)
  );

  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_tready <= 1'b0;
    end else begin
      skip_tready <= running && coarse_enable && count_next <= 3'd1;
    end
  end

  // coarse rows of the level, alternating halves
  logic        loading;
  logic [6:0]  word;
  logic [10:0] row;
  logic [7:0]  strip;
  logic        half;
  logic        row_end;
  logic [10:0] last_row;

  assign last_row = 11'((height - 12'd1) >> 1);
  assign row_end = word == 7'd127;
  assign pop = loading && !full[half] && count != 3'd0 && !merge_read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      full <= '0;
      word <= '0;
      row <= '0;
      strip <= '0;
      half <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (start) begin
        loading <= coarse_enable;
        word <= '0;
        row <= '0;
        strip <= '0;
        framing_error <= 1'b0;
      end else if (pop) begin
        word <= word + 7'd1;
        if (head[64] != row_end) begin
          framing_error <= 1'b1;
        end
        if (row_end) begin
          half <= !half;
          row <= row == last_row ? 11'd0 : row + 11'd1;
          strip <= row == last_row ? strip + 8'd1 : strip;
          if (row == last_row && strip == strips - 8'd1) begin
            loading <= 1'b0;
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (pop && row_end && 32'(half) == h) begin
          full[h] <= 1'b1;
        end else if (free && 32'(free_half) == h) begin
          full[h] <= 1'b0;
        end
      end
    end
  end

  // buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= pop;
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= pop ? {half, word} : 8'd0;
    if (pop) begin
      buffer_data <= head[63:0];
    end
  end

endmodule
