module out_egress (
  input  logic        clk,
  input  logic        rst,

  // words from the merge and the output requantizer
  input  logic        merge_write,
  input  logic [7:0]  merge_byte_write,
  input  logic [63:0] merge_word,
  input  logic        merge_last,
  input  logic        smooth_write,
  input  logic [63:0] smooth_word,
  input  logic        smooth_last,

  // room reserved by the sequencer at issue
  input  logic        reserve,
  input  logic [4:0]  reserve_count,
  output logic [5:0]  room,
  output logic        idle,

  // output stream
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        out_tdest
);

  logic        push;
  logic [65:0] push_data;
  logic        pop;
  logic [65:0] head;
  logic [5:0]  count;
  logic [5:0]  committed;

  assign push = merge_write || smooth_write;

  // the two writers never meet, so smooth_write steers destination and last and keeps the merge flag off the 32 destination flops
  assign push_data[65:64] = smooth_write ? {1'b1, smooth_last} : {1'b0, merge_last};

  // each byte is steered by its own copy of merge_write
  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign push_data[8*b +: 8] = merge_byte_write[b] ? merge_word[8*b +: 8] : smooth_word[8*b +: 8];
  end

  stream_fifo #(
    .WIDTH(66),
    .DEPTH(32)
  ) u_fifo (
    .clk      (clk),
    .rst      (rst),
    .push     (push),
    .push_data(push_data),
    .pop      (pop),
    .head     (head),
    .count    (count)
  );

  // two-entry output register, steered by out_tready alone
  logic        spare_valid;
  logic [65:0] spare;
  logic        advance;

  assign pop = !spare_valid && count != 6'd0;
  assign advance = out_tready || !out_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_tvalid <= spare_valid || pop;
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  // tlast and tdest are control outputs, so they leave reset known; the data needs no reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tdest <= 1'b0;
      out_tlast <= 1'b0;
    end else if (advance && (spare_valid || pop)) begin
      {out_tdest, out_tlast} <= spare_valid ? spare[65:64] : head[65:64];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (spare_valid || pop) begin
        out_tdata <= spare_valid ? spare[63:0] : head[63:0];
      end
    end else if (pop) begin
      spare <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
    end else begin
      committed <= committed + (reserve ? 6'(reserve_count) : 6'd0) - 6'(pop);
    end
  end

  assign room = 6'd32 - committed;
  assign idle = committed == 6'd0 && !out_tvalid && !spare_valid;

  no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && count == 6'd32 && !pop));
  single_writer: assert property (@(posedge clk) disable iff (rst) !(merge_write && smooth_write));
  reserved_before_write: assert property (@(posedge clk) disable iff (rst) count <= committed);
  held_until_taken: assert property (@(posedge clk) disable iff (rst)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast) && $stable(out_tdest));

endmodule
