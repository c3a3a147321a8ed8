module fpn_merge
  import fpn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [127:0] feat_tdata,
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic         feat_tlast,
  input  logic [63:0]  skip_tdata,
  input  logic         skip_tvalid,
  output logic         skip_tready,
  input  logic         skip_tlast,
  input  logic [63:0]  wgt_tdata,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic         wgt_tlast,
  output logic [63:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic         out_tdest,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "LANES must be 2 or 4");
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // resets, each released in both domains
  logic core_rst;
  logic cfg_rst;
  logic core_rst_in_cfg;
  logic cfg_rst_in_core;

  reset_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst)
  );

  reset_sync u_rst_cfg (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out  (cfg_rst)
  );

  reset_sync u_rst_core_in_cfg (
    .clk      (cfg_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst_in_cfg)
  );

  reset_sync u_rst_cfg_in_core (
    .clk      (clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out  (cfg_rst_in_core)
  );

  // root clock gates
  logic [8:0] gate_enable;
  logic       feat_in_clk;
  logic       skip_in_clk;
  logic       wgt_in_clk;
  logic       wgt_regs_clk;
  logic       lat_clk;
  logic       merge_clk;
  logic       smooth_clk;
  logic       out_rq_clk;
  logic       out_clk;

  clock_gate u_cg_feat_in (
    .clk      (clk),
    .enable   (gate_enable[0]),
    .test_mode(test_mode),
    .gated_clk(feat_in_clk)
  );

  clock_gate u_cg_skip_in (
    .clk      (clk),
    .enable   (gate_enable[1]),
    .test_mode(test_mode),
    .gated_clk(skip_in_clk)
  );

  clock_gate u_cg_wgt_in (
    .clk      (clk),
    .enable   (gate_enable[2]),
    .test_mode(test_mode),
    .gated_clk(wgt_in_clk)
  );

  clock_gate u_cg_wgt_regs (
    .clk      (clk),
    .enable   (gate_enable[3]),
    .test_mode(test_mode),
    .gated_clk(wgt_regs_clk)
  );

  clock_gate u_cg_lat (
    .clk      (clk),
    .enable   (gate_enable[4]),
    .test_mode(test_mode),
    .gated_clk(lat_clk)
  );

  clock_gate u_cg_merge (
    .clk      (clk),
    .enable   (gate_enable[5]),
    .test_mode(test_mode),
    .gated_clk(merge_clk)
  );

  clock_gate u_cg_smooth (
    .clk      (clk),
    .enable   (gate_enable[6]),
    .test_mode(test_mode),
    .gated_clk(smooth_clk)
  );

  clock_gate u_cg_out_rq (
    .clk      (clk),
    .enable   (gate_enable[7]),
    .test_mode(test_mode),
    .gated_clk(out_rq_clk)
  );

  clock_gate u_cg_out (
    .clk      (clk),
    .enable   (gate_enable[8]),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  // configuration and start
  logic        start;
  logic        running;
  logic        level_start;
  logic [2:0]  errors;
  logic [6:0]  lateral_steps;
  logic [3:0]  words_per_pixel;
  logic [11:0] height;
  logic [11:0] width;
  logic [7:0]  strips;
  logic        coarse_enable;
  logic [4:0]  coarse_shift;

  cfg_regs u_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_rst_in_cfg(core_rst_in_cfg),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .core_rst       (core_rst),
    .cfg_rst_in_core(cfg_rst_in_core),
    .running        (running),
    .errors         (errors),
    .start          (start),
    .lateral_steps  (lateral_steps),
    .words_per_pixel(words_per_pixel),
    .height         (height),
    .width          (width),
    .strips         (strips),
    .coarse_enable  (coarse_enable),
    .coarse_shift   (coarse_shift)
  );

  // lateral input buffer
  logic         feat_write;
  logic [7:0]   feat_address;
  logic [127:0] feat_data;
  logic         row_full;
  logic         release_row;
  logic         lat_read;
  logic [7:0]   lat_address;
  logic [127:0] lat_in_data;

  feat_ingress u_feat_in (
    .clk            (feat_in_clk),
    .rst            (core_rst),
    .start          (level_start),
    .running        (running),
    .words_per_pixel(words_per_pixel),
    .height         (height),
    .strips         (strips),
    .release_row    (release_row),
    .row_full       (row_full),
    .framing_error  (errors[0]),
    .feat_tdata     (feat_tdata),
    .feat_tvalid    (feat_tvalid),
    .feat_tready    (feat_tready),
    .feat_tlast     (feat_tlast),
    .input_write    (feat_write),
    .input_address  (feat_address),
    .input_data     (feat_data)
  );

  sram_256x128 u_lat_in (
    .clk       (clk),
    .enable    (feat_write || lat_read),
    .write     (feat_write),
    .address   (feat_address | lat_address),
    .write_data(feat_data),
    .read_data (lat_in_data)
  );

  // skip buffer
  logic        skip_write;
  logic [7:0]  skip_write_address;
  logic [63:0] skip_write_data;
  logic [1:0]  coarse_full;
  logic        free;
  logic        free_half;
  logic        merge_skip_read_next;
  logic        merge_skip_read;
  logic [7:0]  merge_skip_address;
  logic [63:0] skip_data;

  skip_ingress u_skip_in (
    .clk            (skip_in_clk),
    .rst            (core_rst),
    .start          (level_start),
    .running        (running),
    .coarse_enable  (coarse_enable),
    .height         (height),
    .strips         (strips),
    .free           (free),
    .free_half      (free_half),
    .merge_read_next(merge_skip_read_next),
    .full           (coarse_full),
    .framing_error  (errors[1]),
    .skip_tdata     (skip_tdata),
    .skip_tvalid    (skip_tvalid),
    .skip_tready    (skip_tready),
    .skip_tlast     (skip_tlast),
    .buffer_write   (skip_write),
    .buffer_address (skip_write_address),
    .buffer_data    (skip_write_data)
  );

  sram_256x64 u_skip (
    .clk       (clk),
    .enable    (skip_write || merge_skip_read),
    .write     (skip_write),
    .address   (skip_write_address | merge_skip_address),
    .write_data(skip_write_data),
    .read_data (skip_data)
  );

  // weights
  logic                         weight_write;
  logic [1:0]                   weight_target;
  logic [2:0]                   weight_index;
  logic [63:0]                  weight_word;
  logic [3:0]                   weight_space;
  logic [63:0]                  lateral_step_weights;
  logic [1:0]                   lateral_step_count;
  logic                         lateral_step_pop;
  logic [64*(BIAS_WORDS+3)-1:0] lateral_header;
  logic [1:0]                   lateral_header_count;
  logic                         lateral_header_pop;
  logic [9*LANES*8-1:0]         smooth_step_weights;
  logic [1:0]                   smooth_step_count;
  logic                         smooth_step_pop;
  logic [64*(BIAS_WORDS+2)-1:0] smooth_header;
  logic [1:0]                   smooth_header_count;
  logic                         smooth_header_pop;

  wgt_ingress u_wgt_in (
    .clk          (wgt_in_clk),
    .rst          (core_rst),
    .start        (level_start),
    .running      (running),
    .lateral_steps(lateral_steps),
    .height       (height),
    .strips       (strips),
    .framing_error(errors[2]),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (wgt_tlast),
    .write        (weight_write),
    .target       (weight_target),
    .word_index   (weight_index),
    .word         (weight_word),
    .space        (weight_space)
  );

  wgt_regs u_wgt_regs (
    .clk                 (wgt_regs_clk),
    .rst                 (core_rst),
    .write               (weight_write),
    .target              (weight_target),
    .word_index          (weight_index),
    .word                (weight_word),
    .space               (weight_space),
    .lateral_step        (lateral_step_weights),
    .lateral_step_count  (lateral_step_count),
    .lateral_step_pop    (lateral_step_pop),
    .lateral_header      (lateral_header),
    .lateral_header_count(lateral_header_count),
    .lateral_header_pop  (lateral_header_pop),
    .smooth_step         (smooth_step_weights),
    .smooth_step_count   (smooth_step_count),
    .smooth_step_pop     (smooth_step_pop),
    .smooth_header       (smooth_header),
    .smooth_header_count (smooth_header_count),
    .smooth_header_pop   (smooth_header_pop)
  );

  // sequencer
  logic                  lateral_busy;
  logic                  reserve;
  logic [4:0]            reserve_count;
  logic [5:0]            out_room;
  logic                  out_idle;
  logic                  lateral_start;
  logic                  lateral_first;
  logic                  lateral_half;
  logic [2:0]            lateral_offset;
  logic [2:0]            lateral_pair;
  logic                  drain_start;
  logic                  drain_half;
  logic [1:0]            drain_bank;
  logic [GROUP_BITS-1:0] drain_group;
  logic                  drain_last;
  logic                  drain_left_edge;
  logic [5:0]            drain_column_limit;
  logic                  drain_coarse;
  logic                  drain_coarse_half;
  logic                  smooth_start;
  logic                  smooth_first;
  logic                  smooth_half;
  logic [5:0]            smooth_channel;
  logic [2:0]            smooth_row_valid;
  logic [2:0][1:0]       smooth_row_bank;
  logic                  requant_start;
  logic                  requant_half;
  logic                  requant_last;
  logic                  requant_left_edge;
  logic [5:0]            requant_column_limit;
  logic                  pass_after_drain;

  sequencer u_seq (
    .clk                 (clk),
    .rst                 (core_rst),
    .start               (start),
    .lateral_steps       (lateral_steps),
    .height              (height),
    .width               (width),
    .strips              (strips),
    .coarse_enable       (coarse_enable),
    .running             (running),
    .level_start         (level_start),
    .lateral_header_count(lateral_header_count),
    .lateral_step_count  (lateral_step_count),
    .smooth_header_count (smooth_header_count),
    .smooth_step_count   (smooth_step_count),
    .out_room            (out_room),
    .out_idle            (out_idle),
    .row_full            (row_full),
    .coarse_full         (coarse_full),
    .lateral_busy        (lateral_busy),
    .release_row         (release_row),
    .free                (free),
    .free_half           (free_half),
    .reserve             (reserve),
    .reserve_count       (reserve_count),
    .lateral_start       (lateral_start),
    .lateral_first       (lateral_first),
    .lateral_half        (lateral_half),
    .lateral_offset      (lateral_offset),
    .lateral_pair        (lateral_pair),
    .drain_start         (drain_start),
    .drain_half          (drain_half),
    .drain_bank          (drain_bank),
    .drain_group         (drain_group),
    .drain_last          (drain_last),
    .drain_left_edge     (drain_left_edge),
    .drain_column_limit  (drain_column_limit),
    .drain_coarse        (drain_coarse),
    .drain_coarse_half   (drain_coarse_half),
    .smooth_start        (smooth_start),
    .smooth_first        (smooth_first),
    .smooth_half         (smooth_half),
    .smooth_channel      (smooth_channel),
    .smooth_row_valid    (smooth_row_valid),
    .smooth_row_bank     (smooth_row_bank),
    .requant_start       (requant_start),
    .requant_half        (requant_half),
    .requant_last        (requant_last),
    .requant_left_edge   (requant_left_edge),
    .requant_column_limit(requant_column_limit),
    .pass_after_drain    (pass_after_drain),
    .gate_enable         (gate_enable)
  );

  // lateral array and its partial sums
  logic            lat_psum_read;
  logic [5:0]      lat_psum_read_address;
  logic            lat_psum_write;
  logic [5:0]      lat_psum_write_address;
  logic [1:0][63:0] lat_psum_write_data;
  logic [1:0][63:0] lat_psum_read_data;
  logic            merge_psum_read;
  logic [5:0]      merge_psum_read_address;

  lat_array u_lat (
    .clk               (lat_clk),
    .rst               (core_rst),
    .step_start        (lateral_start),
    .step_first        (lateral_first),
    .step_half         (lateral_half),
    .step_offset       (lateral_offset),
    .step_pair         (lateral_pair),
    .words_per_pixel   (words_per_pixel),
    .busy              (lateral_busy),
    .weight_head       (lateral_step_weights),
    .weight_pop        (lateral_step_pop),
    .bias_head         (lateral_header[LANES*32-1:0]),
    .input_read        (lat_read),
    .input_address     (lat_address),
    .input_data        (lat_in_data),
    .psum_read         (lat_psum_read),
    .psum_read_address (lat_psum_read_address),
    .psum_read_data    (lat_psum_read_data),
    .psum_write        (lat_psum_write),
    .psum_write_address(lat_psum_write_address),
    .psum_write_data   (lat_psum_write_data)
  );

  regfile_64x64 u_lat_psum0 (
    .clk          (clk),
    .read_enable  (lat_psum_read || merge_psum_read),
    .read_address (lat_psum_read_address | merge_psum_read_address),
    .read_data    (lat_psum_read_data[0]),
    .write_enable (lat_psum_write),
    .write_address(lat_psum_write_address),
    .write_data   (lat_psum_write_data[0])
  );

  regfile_64x64 u_lat_psum1 (
    .clk          (clk),
    .read_enable  (lat_psum_read || merge_psum_read),
    .read_address (lat_psum_read_address | merge_psum_read_address),
    .read_data    (lat_psum_read_data[1]),
    .write_enable (lat_psum_write),
    .write_address(lat_psum_write_address),
    .write_data   (lat_psum_write_data[1])
  );

  // merge and the merged banks
  logic [3:0]       merge_bank_write;
  logic [3:0][7:0]  merge_bank_address;
  logic [63:0]      merged_word;
  logic             merged_write;
  logic [7:0]       merged_byte_write;
  logic             merged_last;
  logic [3:0]       smooth_bank_read;
  logic [3:0][7:0]  smooth_bank_address;
  logic [3:0][63:0] bank_data;

  merge_unit u_merge (
    .clk               (merge_clk),
    .rst               (core_rst),
    .drain_start       (drain_start),
    .drain_half        (drain_half),
    .drain_bank        (drain_bank),
    .drain_group       (drain_group),
    .drain_last        (drain_last),
    .drain_left_edge   (drain_left_edge),
    .drain_column_limit(drain_column_limit),
    .drain_coarse      (drain_coarse),
    .drain_coarse_half (drain_coarse_half),
    .coarse_shift      (coarse_shift),
    .header            (lateral_header),
    .header_pop        (lateral_header_pop),
    .psum_read         (merge_psum_read),
    .psum_read_address (merge_psum_read_address),
    .psum_read_data    (lat_psum_read_data),
    .skip_read_next    (merge_skip_read_next),
    .skip_read         (merge_skip_read),
    .skip_address      (merge_skip_address),
    .skip_data         (skip_data),
    .bank_write        (merge_bank_write),
    .bank_address      (merge_bank_address),
    .word              (merged_word),
    .out_write         (merged_write),
    .out_byte_write    (merged_byte_write),
    .out_last          (merged_last)
  );

  sram_256x64 u_mbank0 (
    .clk       (clk),
    .enable    (merge_bank_write[0] || smooth_bank_read[0]),
    .write     (merge_bank_write[0]),
    .address   (merge_bank_address[0] | smooth_bank_address[0]),
    .write_data(merged_word),
    .read_data (bank_data[0])
  );

  sram_256x64 u_mbank1 (
    .clk       (clk),
    .enable    (merge_bank_write[1] || smooth_bank_read[1]),
    .write     (merge_bank_write[1]),
    .address   (merge_bank_address[1] | smooth_bank_address[1]),
    .write_data(merged_word),
    .read_data (bank_data[1])
  );

  sram_256x64 u_mbank2 (
    .clk       (clk),
    .enable    (merge_bank_write[2] || smooth_bank_read[2]),
    .write     (merge_bank_write[2]),
    .address   (merge_bank_address[2] | smooth_bank_address[2]),
    .write_data(merged_word),
    .read_data (bank_data[2])
  );

  sram_256x64 u_mbank3 (
    .clk       (clk),
    .enable    (merge_bank_write[3] || smooth_bank_read[3]),
    .write     (merge_bank_write[3]),
    .address   (merge_bank_address[3] | smooth_bank_address[3]),
    .write_data(merged_word),
    .read_data (bank_data[3])
  );

  // smoothing array and its partial sums
  logic             smooth_psum_read;
  logic [5:0]       smooth_psum_read_address;
  logic             smooth_psum_write;
  logic [5:0]       smooth_psum_write_address;
  logic [1:0][63:0] smooth_psum_write_data;
  logic [1:0][63:0] smooth_psum_read_data;
  logic             requant_psum_read;
  logic [5:0]       requant_psum_read_address;

  smooth_array u_smooth (
    .clk               (smooth_clk),
    .rst               (core_rst),
    .step_start        (smooth_start),
    .step_first        (smooth_first),
    .step_half         (smooth_half),
    .step_channel      (smooth_channel),
    .step_row_valid    (smooth_row_valid),
    .step_row_bank     (smooth_row_bank),
    .tap_head          (smooth_step_weights),
    .tap_pop           (smooth_step_pop),
    .bias_head         (smooth_header[LANES*32-1:0]),
    .bank_read         (smooth_bank_read),
    .bank_address      (smooth_bank_address),
    .bank_data         (bank_data),
    .psum_read         (smooth_psum_read),
    .psum_read_address (smooth_psum_read_address),
    .psum_read_data    (smooth_psum_read_data),
    .psum_write        (smooth_psum_write),
    .psum_write_address(smooth_psum_write_address),
    .psum_write_data   (smooth_psum_write_data)
  );

  regfile_64x64 u_smooth_psum0 (
    .clk          (clk),
    .read_enable  (smooth_psum_read || requant_psum_read),
    .read_address (smooth_psum_read_address | requant_psum_read_address),
    .read_data    (smooth_psum_read_data[0]),
    .write_enable (smooth_psum_write),
    .write_address(smooth_psum_write_address),
    .write_data   (smooth_psum_write_data[0])
  );

  regfile_64x64 u_smooth_psum1 (
    .clk          (clk),
    .read_enable  (smooth_psum_read || requant_psum_read),
    .read_address (smooth_psum_read_address | requant_psum_read_address),
    .read_data    (smooth_psum_read_data[1]),
    .write_enable (smooth_psum_write),
    .write_address(smooth_psum_write_address),
    .write_data   (smooth_psum_write_data[1])
  );

  // output requantizer and output stream
  logic [63:0] smoothed_word;
  logic        smoothed_write;
  logic        smoothed_last;

  out_requant u_out_rq (
    .clk               (out_rq_clk),
    .rst               (core_rst),
    .drain_start       (requant_start),
    .drain_half        (requant_half),
    .drain_last        (requant_last),
    .drain_left_edge   (requant_left_edge),
    .drain_column_limit(requant_column_limit),
    .header            (smooth_header),
    .header_pop        (smooth_header_pop),
    .psum_read         (requant_psum_read),
    .psum_read_address (requant_psum_read_address),
    .psum_read_data    (smooth_psum_read_data),
    .word              (smoothed_word),
    .out_write         (smoothed_write),
    .out_last          (smoothed_last)
  );

  out_egress u_out (
    .clk             (out_clk),
    .rst             (core_rst),
    .merge_write     (merged_write),
    .merge_byte_write(merged_byte_write),
    .merge_word      (merged_word),
    .merge_last      (merged_last),
    .smooth_write    (smoothed_write),
    .smooth_word     (smoothed_word),
    .smooth_last     (smoothed_last),
    .reserve         (reserve),
    .reserve_count   (reserve_count),
    .room            (out_room),
    .idle            (out_idle),
    .out_tdata       (out_tdata),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tlast       (out_tlast),
    .out_tdest       (out_tdest)
  );

  // one access per memory and cycle
  lat_in_single: assert property (@(posedge clk) disable iff (core_rst || !rst_n) !(feat_write && lat_read));
  skip_single: assert property (@(posedge clk) disable iff (core_rst || !rst_n) !(skip_write && merge_skip_read));
  bank_single: assert property (@(posedge clk) disable iff (core_rst || !rst_n) (merge_bank_write & smooth_bank_read) == '0);
  lat_psum_single: assert property (@(posedge clk) disable iff (core_rst || !rst_n) !(lat_psum_read && merge_psum_read));
  smooth_psum_single: assert property (@(posedge clk) disable iff (core_rst || !rst_n) !(smooth_psum_read && requant_psum_read));

  // smoothing starts a fixed count after the last merged word of its newest row
  smooth_after_merge: assert property (@(posedge clk) disable iff (core_rst || !rst_n)
    pass_after_drain |-> $past(merged_write && merged_last, 23));

endmodule
