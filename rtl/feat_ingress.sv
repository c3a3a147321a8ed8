module feat_ingress (
  input  logic         clk,
  input  logic         rst,

  // level
  input  logic         start,
  input  logic         running,
  input  logic [3:0]   words_per_pixel,
  input  logic [11:0]  height,
  input  logic [7:0]   strips,
  input  logic         release_row,
  output logic         row_full,
  output logic         framing_error,

  // feature stream
  input  logic [127:0] feat_tdata,
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic         feat_tlast,

  // lateral input buffer
  output logic         input_write,
  output logic [7:0]   input_address,
  output logic [127:0] input_data
);

  // capture registers
  logic [127:0] captured_data;
  logic         captured_last;
  logic         captured_valid;
  logic         captured_ready;

  always_ff @(posedge clk) begin
    captured_data <= feat_tdata;
    captured_last <= feat_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
      captured_ready <= 1'b0;
    end else begin
      captured_valid <= feat_tvalid;
      captured_ready <= feat_tready;
    end
  end

  // skid buffer
  logic         push;
  logic         pop;
  logic [128:0] head;
  logic [2:0]   count;
  logic [2:0]   count_next;

  assign push = captured_valid && captured_ready;

  stream_fifo #(
    .WIDTH(129),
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
      feat_tready <= 1'b0;
    end else begin
      feat_tready <= running && count_next <= 3'd1;
    end
  end

  // rows of the level
  logic        loading;
  logic [7:0]  word;
  logic [11:0] row;
  logic [7:0]  strip;
  logic        row_end;
  logic [8:0]  row_words;

  assign row_words = {words_per_pixel, 5'd0};
  assign row_end = word == 8'(row_words - 9'd1);
  assign pop = loading && !row_full && count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      row_full <= 1'b0;
      word <= '0;
      row <= '0;
      strip <= '0;
      framing_error <= 1'b0;
    end else if (start) begin
      loading <= 1'b1;
      row_full <= 1'b0;
      word <= '0;
      row <= '0;
      strip <= '0;
      framing_error <= 1'b0;
    end else begin
      if (pop) begin
        word <= row_end ? 8'd0 : word + 8'd1;
        if (head[128] != row_end) begin
          framing_error <= 1'b1;
        end
      end
      if (pop && row_end) begin
        row_full <= 1'b1;
        row <= row == height - 12'd1 ? 12'd0 : row + 12'd1;
        strip <= row == height - 12'd1 ? strip + 8'd1 : strip;
        if (row == height - 12'd1 && strip == strips - 8'd1) begin
          loading <= 1'b0;
        end
      end else if (release_row) begin
        row_full <= 1'b0;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      input_write <= 1'b0;
    end else begin
      input_write <= pop;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= pop ? word : 8'd0;
    if (pop) begin
      input_data <= head[127:0];
    end
  end

endmodule
