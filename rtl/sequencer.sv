module sequencer
  import fpn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // level parameters, stable while running
  input  logic                  start,
  input  logic [6:0]            lateral_steps,
  input  logic [11:0]           height,
  input  logic [11:0]           width,
  input  logic [7:0]            strips,
  input  logic                  coarse_enable,
  output logic                  running,
  output logic                  level_start,

  // resources
  input  logic [1:0]            lateral_header_count,
  input  logic [1:0]            lateral_step_count,
  input  logic [1:0]            smooth_header_count,
  input  logic [1:0]            smooth_step_count,
  input  logic [5:0]            out_room,
  input  logic                  out_idle,
  input  logic                  row_full,
  input  logic [1:0]            coarse_full,
  input  logic                  lateral_busy,
  output logic                  release_row,
  output logic                  free,
  output logic                  free_half,
  output logic                  reserve,
  output logic [4:0]            reserve_count,

  // lateral array
  output logic                  lateral_start,
  output logic                  lateral_first,
  output logic                  lateral_half,
  output logic [2:0]            lateral_offset,
  output logic [2:0]            lateral_pair,

  // merge
  output logic                  drain_start,
  output logic                  drain_half,
  output logic [1:0]            drain_bank,
  output logic [GROUP_BITS-1:0] drain_group,
  output logic                  drain_last,
  output logic                  drain_left_edge,
  output logic [5:0]            drain_column_limit,
  output logic                  drain_coarse,
  output logic                  drain_coarse_half,

  // smoothing array
  output logic                  smooth_start,
  output logic                  smooth_first,
  output logic                  smooth_half,
  output logic [5:0]            smooth_channel,
  output logic [2:0]            smooth_row_valid,
  output logic [2:0][1:0]       smooth_row_bank,

  // output requantizer
  output logic                  requant_start,
  output logic                  requant_half,
  output logic                  requant_last,
  output logic                  requant_left_edge,
  output logic [5:0]            requant_column_limit,

  // smoothing pass after the row merged in step slot 0
  output logic                  pass_after_drain,

  // root clock gates
  output logic [8:0]            gate_enable
);

  localparam int STEP_BITS = $clog2(STEP_SLOTS);

  // rows of the three slots in flight: 0 lateral, 1 draining, 2 smoothing
  logic              row0_active;
  logic [11:0]       row0;
  logic [7:0]        row0_strip;
  logic              row0_left_edge;
  logic signed [12:0] row0_limit;
  logic              row0_coarse_half;
  logic              row0_last;
  logic              row0_free;
  logic [5:0]        row0_column_limit;
  logic              row1_active;
  logic              row1_left_edge;
  logic [5:0]        row1_column_limit;
  logic              row1_coarse_half;
  logic              row1_free;
  logic              row1_top;
  logic              row1_bottom;
  logic              row2_active;
  logic              row2_top;
  logic              row2_bottom;
  logic              row2_left_edge;
  logic [5:0]        row2_column_limit;
  logic [1:0]        slot_bank;

  assign row0_last = row0 == height - 12'd1;
  assign row0_free = coarse_enable && (row0[0] || row0_last);
  assign row0_column_limit = row0_limit < 0 ? 6'd0 : row0_limit > 13'sd40 ? 6'd40 : 6'(row0_limit);

  // step slot position
  logic                 finishing;
  logic                 step_active;
  logic [4:0]           cycle;
  logic [STEP_BITS-1:0] step_slot;
  logic [1:0]           forced;
  logic [5:0]           step;
  logic [STEP_BITS-1:0] smooth_slot;
  logic [GROUP_BITS-1:0] group;
  logic                 smooth_odd;
  logic                 boundary;

  assign step = step_slot[5:0];
  assign group = GROUP_BITS'(step_slot >> 6);
  assign smooth_slot = step_slot - STEP_BITS'(2);
  assign smooth_odd = smooth_slot[6];
  assign boundary = !step_active || cycle == 5'd31;

  // work of the next step slot
  logic lateral_here;
  logic drain_here;
  logic smooth_here;
  logic requant_here;
  logic lateral_first_here;
  logic smooth_first_here;
  logic [1:0] lateral_step_need;
  logic [1:0] lateral_header_need;
  logic [1:0] smooth_header_need;
  logic ready;
  logic issue;
  logic drained_first;
  logic last_step;

  assign lateral_here = row0_active && step_slot < STEP_BITS'(64 * GROUPS) && 7'(step) < lateral_steps;
  assign lateral_first_here = lateral_here && step == 6'd0;
  assign drain_here = step_slot == '0 ? row1_active : row0_active && step == 6'd0 && step_slot < STEP_BITS'(64 * GROUPS);
  assign smooth_here = row2_active && step_slot >= STEP_BITS'(2) && smooth_slot < STEP_BITS'(64 * GROUPS);
  assign smooth_first_here = smooth_here && smooth_slot[5:0] == 6'd0;
  assign requant_here = row2_active && step_slot >= STEP_BITS'(66) && smooth_slot <= STEP_BITS'(64 * GROUPS) && smooth_slot[5:0] == 6'd0;
  assign last_step = step_slot == STEP_BITS'(STEP_SLOTS - 1);

  // steps 0 to 2 of a row slot need their weights and rows together
  always_comb begin
    lateral_header_need = 2'(drain_here) + 2'(lateral_first_here);
    smooth_header_need = 2'(requant_here) + 2'(smooth_first_here);
    lateral_step_need = 2'(lateral_here);
    if (step_slot == '0) begin
      lateral_step_need = 2'(row0_active && lateral_steps > 7'd0) + 2'(row0_active && lateral_steps > 7'd1) + 2'(row0_active && lateral_steps > 7'd2);
      smooth_header_need = 2'(row2_active);
    end
  end

  always_comb begin
    ready = lateral_header_count >= lateral_header_need
         && smooth_header_count >= smooth_header_need
         && lateral_step_count >= lateral_step_need;
    if (step_slot == '0) begin
      ready = ready
           && smooth_step_count >= 2'(row2_active)
           && (!row1_active || out_room >= 6'(MERGED_WORDS))
           && (!row0_active || row_full)
           && (!row0_active || !coarse_enable || coarse_full[row0_coarse_half]);
    end else begin
      ready = ready
           && smooth_step_count >= 2'(smooth_here)
           && (!drain_here || out_room >= 6'(MERGED_WORDS))
           && (!requant_here || out_room >= 6'(SMOOTH_WORDS));
    end
  end

  assign issue = running && !finishing && boundary && (forced != 2'd0 || ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      level_start <= 1'b0;
      finishing <= 1'b0;
      step_active <= 1'b0;
      cycle <= '0;
      step_slot <= '0;
      forced <= '0;
      row0_active <= 1'b0;
      row1_active <= 1'b0;
      row2_active <= 1'b0;
      row0_coarse_half <= 1'b0;
      slot_bank <= '0;
    end else begin
      level_start <= start && !running;
      if (start && !running) begin
        running <= 1'b1;
        finishing <= 1'b0;
        step_slot <= '0;
        forced <= '0;
        row0_active <= 1'b1;
        row0 <= '0;
        row0_strip <= '0;
        row0_left_edge <= 1'b1;
        row0_limit <= 13'(width) + 13'sd2;
        row1_active <= 1'b0;
        row2_active <= 1'b0;
      end

      if (step_active) begin
        cycle <= cycle + 5'd1;
        if (cycle == 5'd31 && !issue) begin
          step_active <= 1'b0;
        end
      end

      if (issue) begin
        step_active <= 1'b1;
        cycle <= '0;
        forced <= step_slot == '0 ? 2'd2 : forced - 2'(forced != 2'd0);
        step_slot <= last_step ? '0 : step_slot + STEP_BITS'(1);
      end

      // next row slot
      if (issue && last_step) begin
        slot_bank <= slot_bank + 2'd1;
        row1_active <= row0_active;
        row1_left_edge <= row0_left_edge;
        row1_column_limit <= row0_column_limit;
        row1_coarse_half <= row0_coarse_half;
        row1_free <= row0_free;
        row2_active <= row1_active;
        row2_left_edge <= row1_left_edge;
        row2_column_limit <= row1_column_limit;
        row1_top <= row0 == 12'd0;
        row1_bottom <= row0_last;
        row2_top <= row1_top;
        row2_bottom <= row1_bottom;
        if (row0_active) begin
          if (row0_free) begin
            row0_coarse_half <= !row0_coarse_half;
          end
          if (row0_last) begin
            row0 <= '0;
            row0_strip <= row0_strip + 8'd1;
            row0_left_edge <= 1'b0;
            row0_limit <= row0_limit - 13'sd30;
            if (row0_strip == strips - 8'd1) begin
              row0_active <= 1'b0;
            end
          end else begin
            row0 <= row0 + 12'd1;
          end
        end
        if (!row0_active && !row1_active) begin
          finishing <= 1'b1;
        end
      end

      if (finishing && !step_active && out_idle) begin
        running <= 1'b0;
        finishing <= 1'b0;
      end
    end
  end

  // drains start once the array reads of the step before have passed
  logic [2:0] drain_delay;
  logic [3:0] requant_delay;

  assign drain_start = drain_delay[2];
  assign requant_start = requant_delay[3];

  // step slot descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      lateral_start <= 1'b0;
      drain_delay <= '0;
      smooth_start <= 1'b0;
      requant_delay <= '0;
      reserve <= 1'b0;
      pass_after_drain <= 1'b0;
    end else begin
      pass_after_drain <= issue && smooth_here && step_slot == STEP_BITS'(2) && drained_first;
      lateral_start <= issue && lateral_here;
      drain_delay <= {drain_delay[1:0], issue && drain_here};
      smooth_start <= issue && smooth_here;
      requant_delay <= {requant_delay[2:0], issue && requant_here};
      reserve <= issue && (drain_here || requant_here);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lateral_first <= step == 6'd0;
      lateral_half <= group[0];
      lateral_offset <= step[5:3];
      lateral_pair <= step[2:0];
      drain_half <= step_slot == '0 ? 1'(GROUPS - 1) : !group[0];
      drain_bank <= step_slot == '0 ? slot_bank - 2'd1 : slot_bank;
      drain_group <= group - GROUP_BITS'(1);
      drain_last <= step_slot == '0;
      drain_left_edge <= step_slot == '0 ? row1_left_edge : row0_left_edge;
      drain_column_limit <= step_slot == '0 ? row1_column_limit : row0_column_limit;
      drain_coarse <= coarse_enable;
      drain_coarse_half <= step_slot == '0 ? row1_coarse_half : row0_coarse_half;
      smooth_first <= smooth_slot[5:0] == 6'd0;
      smooth_half <= smooth_odd;
      smooth_channel <= smooth_slot[5:0];
      smooth_row_valid <= {!row2_bottom, 1'b1, !row2_top};
      smooth_row_bank <= {slot_bank - 2'd1, slot_bank - 2'd2, slot_bank - 2'd3};
      requant_half <= !smooth_odd;
      requant_last <= smooth_slot == STEP_BITS'(64 * GROUPS);
      requant_left_edge <= row2_left_edge;
      requant_column_limit <= row2_column_limit;
      reserve_count <= drain_here ? 5'(MERGED_WORDS) : 5'(SMOOTH_WORDS);
    end
  end

  // whether step slot 0 of this row slot drained a row
  always_ff @(posedge clk) begin
    if (issue && step_slot == '0) begin
      drained_first <= drain_here;
    end
  end

  // lateral input buffer is freed once the last lateral read has gone
  logic release_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      release_row <= 1'b0;
    end else begin
      release_row <= release_pending && !lateral_busy;
      if (issue && lateral_here && step_slot == STEP_BITS'(64 * (GROUPS - 1)) + STEP_BITS'(lateral_steps) - STEP_BITS'(1)) begin
        release_pending <= 1'b1;
      end else if (!lateral_busy) begin
        release_pending <= 1'b0;
      end
    end
  end

  // coarse row half is freed after the drain of its last fine row
  logic free_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pending <= 1'b0;
      free <= 1'b0;
    end else begin
      free <= free_pending && cycle == 5'd31;
      if (issue && step_slot == '0 && row1_active && row1_free) begin
        free_pending <= 1'b1;
        free_half <= row1_coarse_half;
      end else if (cycle == 5'd31) begin
        free_pending <= 1'b0;
      end
    end
  end

  // root clock gates open a cycle ahead and stay open while the ports settle
  logic [1:0] linger;
  logic       running_next;

  assign running_next = (running || start) && !(finishing && !step_active && out_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= '0;
      gate_enable <= '1;
    end else begin
      linger <= running_next ? 2'd3 : linger - 2'(linger != 2'd0);
      gate_enable <= {9{running_next || linger != 2'd0}};
    end
  end

endmodule
