module wgt_regs
  import fpn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // words from the weight ingress
  input  logic                          write,
  input  logic [1:0]                    target,
  input  logic [2:0]                    word_index,
  input  logic [63:0]                   word,
  output logic [3:0]                    space,

  // lateral array and merge
  output logic [63:0]                   lateral_step,
  output logic [1:0]                    lateral_step_count,
  input  logic                          lateral_step_pop,
  output logic [64*(BIAS_WORDS+3)-1:0]  lateral_header,
  output logic [1:0]                    lateral_header_count,
  input  logic                          lateral_header_pop,

  // smoothing array and output requantizer
  output logic [9*LANES*8-1:0]          smooth_step,
  output logic [1:0]                    smooth_step_count,
  input  logic                          smooth_step_pop,
  output logic [64*(BIAS_WORDS+2)-1:0]  smooth_header,
  output logic [1:0]                    smooth_header_count,
  input  logic                          smooth_header_pop
);

  localparam logic [1:0] LATERAL_HEADER = 2'd0;
  localparam logic [1:0] LATERAL_STEP = 2'd1;
  localparam logic [1:0] SMOOTH_HEADER = 2'd2;
  localparam logic [1:0] SMOOTH_STEP = 2'd3;

  weight_queue #(
    .WIDTH(64 * (BIAS_WORDS + 3)),
    .WORDS(BIAS_WORDS + 3),
    .DEPTH(2)
  ) u_lateral_header (
    .clk       (clk),
    .rst       (rst),
    .write     (write && target == LATERAL_HEADER),
    .word_index(word_index),
    .word      (word),
    .pop       (lateral_header_pop),
    .head      (lateral_header),
    .count     (lateral_header_count),
    .space     (space[LATERAL_HEADER])
  );

  // steps 0, 1 and 2 of a row slot issue together
  weight_queue #(
    .WIDTH(64),
    .WORDS(1),
    .DEPTH(3)
  ) u_lateral_step (
    .clk       (clk),
    .rst       (rst),
    .write     (write && target == LATERAL_STEP),
    .word_index(word_index),
    .word      (word),
    .pop       (lateral_step_pop),
    .head      (lateral_step),
    .count     (lateral_step_count),
    .space     (space[LATERAL_STEP])
  );

  weight_queue #(
    .WIDTH(64 * (BIAS_WORDS + 2)),
    .WORDS(BIAS_WORDS + 2),
    .DEPTH(2)
  ) u_smooth_header (
    .clk       (clk),
    .rst       (rst),
    .write     (write && target == SMOOTH_HEADER),
    .word_index(word_index),
    .word      (word),
    .pop       (smooth_header_pop),
    .head      (smooth_header),
    .count     (smooth_header_count),
    .space     (space[SMOOTH_HEADER])
  );

  weight_queue #(
    .WIDTH(9 * LANES * 8),
    .WORDS(TAP_WORDS),
    .DEPTH(2)
  ) u_smooth_step (
    .clk       (clk),
    .rst       (rst),
    .write     (write && target == SMOOTH_STEP),
    .word_index(word_index),
    .word      (word),
    .pop       (smooth_step_pop),
    .head      (smooth_step),
    .count     (smooth_step_count),
    .space     (space[SMOOTH_STEP])
  );

endmodule
