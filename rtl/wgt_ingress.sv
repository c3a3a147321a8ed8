module wgt_ingress
  import fpn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // level
  input  logic        start,
  input  logic        running,
  input  logic [6:0]  lateral_steps,
  input  logic [11:0] height,
  input  logic [7:0]  strips,
  output logic        framing_error,

  // weight stream
  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,
  input  logic        wgt_tlast,

  // weight registers
  output logic        write,
  output logic [1:0]  target,
  output logic [2:0]  word_index,
  output logic [63:0] word,
  input  logic [3:0]  space
);

  localparam int STEP_BITS = $clog2(STEP_SLOTS);

  // capture registers
  logic [63:0] captured_data;
  logic        captured_last;
  logic        captured_valid;
  logic        captured_ready;

  always_ff @(posedge clk) begin
    captured_data <= wgt_tdata;
    captured_last <= wgt_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
      captured_ready <= 1'b0;
    end else begin
      captured_valid <= wgt_tvalid;
      captured_ready <= wgt_tready;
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
      wgt_tready <= 1'b0;
    end else begin
      wgt_tready <= running && count_next <= 3'd1;
    end
  end

  // row slots of the level
  logic        parsing;
  logic        lateral_active;
  logic [1:0]  history;
  logic [11:0] row;
  logic [7:0]  strip;
  logic        smooth_active;
  logic        lateral_next;

  assign smooth_active = history[1];

  // position inside a row slot
  logic [STEP_BITS-1:0] step_slot;
  logic [1:0]           phase;
  logic [2:0]           index;
  logic [5:0]           step;
  logic [STEP_BITS-1:0] smooth_slot;
  logic                 lateral_range;
  logic                 smooth_range;
  logic [2:0]           words;
  logic                 take;
  logic                 phase_done;
  logic                 slot_done;
  logic                 expect_last;

  assign step = step_slot[5:0];
  assign smooth_slot = step_slot - STEP_BITS'(2);
  assign lateral_range = lateral_active && step_slot < STEP_BITS'(64 * GROUPS);
  assign smooth_range = smooth_active && step_slot >= STEP_BITS'(2) && smooth_slot < STEP_BITS'(64 * GROUPS);

  always_comb begin
    case (phase)
      2'd0: words = lateral_range && step == 6'd0 ? 3'(BIAS_WORDS + 3) : 3'd0;
      2'd1: words = lateral_range && 7'(step) < lateral_steps ? 3'd1 : 3'd0;
      2'd2: words = smooth_range && smooth_slot[5:0] == 6'd0 ? 3'(BIAS_WORDS + 2) : 3'd0;
      default: words = smooth_range ? 3'(TAP_WORDS) : 3'd0;
    endcase
  end

  assign take = parsing && words != 3'd0 && count != 3'd0 && space[phase];
  assign phase_done = parsing && (words == 3'd0 || (take && index == words - 3'd1));
  assign slot_done = phase_done && phase == 2'd3 && step_slot == STEP_BITS'(STEP_SLOTS - 1);
  assign pop = take;

  always_comb begin
    if (smooth_active) begin
      expect_last = phase == 2'd3 && step_slot == STEP_BITS'(64 * GROUPS + 1) && index == 3'(TAP_WORDS - 1);
    end else begin
      expect_last = phase == 2'd1 && step_slot == STEP_BITS'(64 * (GROUPS - 1)) + STEP_BITS'(lateral_steps) - STEP_BITS'(1);
    end
  end

  assign lateral_next = lateral_active && !(row == height - 12'd1 && strip == strips - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      parsing <= 1'b0;
      lateral_active <= 1'b0;
      history <= '0;
      row <= '0;
      strip <= '0;
      step_slot <= '0;
      phase <= '0;
      index <= '0;
      framing_error <= 1'b0;
    end else if (start) begin
      parsing <= 1'b1;
      lateral_active <= 1'b1;
      history <= '0;
      row <= '0;
      strip <= '0;
      step_slot <= '0;
      phase <= '0;
      index <= '0;
      framing_error <= 1'b0;
    end else begin
      if (take) begin
        index <= index + 3'd1;
        if (head[64] != expect_last) begin
          framing_error <= 1'b1;
        end
      end
      if (phase_done) begin
        index <= '0;
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          step_slot <= slot_done ? '0 : step_slot + STEP_BITS'(1);
        end
      end
      if (slot_done) begin
        history <= {history[0], lateral_active};
        lateral_active <= lateral_next;
        if (lateral_active) begin
          row <= row == height - 12'd1 ? 12'd0 : row + 12'd1;
          strip <= row == height - 12'd1 ? strip + 8'd1 : strip;
        end
        if (!lateral_next && !lateral_active && !history[0]) begin
          parsing <= 1'b0;
        end
      end
    end
  end

  assign write = take;
  assign target = phase;
  assign word_index = index;
  assign word = head[63:0];

endmodule
