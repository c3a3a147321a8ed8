diff -ru a/tb/fpn_merge_tb.sv b/tb/fpn_merge_tb.sv
--- a/tb/fpn_merge_tb.sv	2026-12-23 11:59:03.521571597 +0000
+++ b/tb/fpn_merge_tb.sv	2026-12-23 12:01:09.325185809 +0000
@@ -66,6 +66,7 @@
   logic [31:0] cfg_wdata = 32'h0;
   logic cfg_ack;
   logic [31:0] cfg_rdata;
+  logic [31:0] cfg_rdata_pins;
   logic test_mode = 1'b0;
   logic scan_en = 1'b0;
   logic [11:0] scan_in = 12'h000;
@@ -98,7 +99,7 @@
     .cfg_addr(cfg_addr),
     .cfg_wdata(cfg_wdata),
     .cfg_ack(cfg_ack),
-    .cfg_rdata(cfg_rdata),
+    .cfg_rdata(cfg_rdata_pins),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in),
@@ -1011,6 +1012,7 @@
   endtask
 
   task automatic program_level(input int lv);
+    flags_program(lv);
     for (int r = 0; r < 5; r++) begin
       cfg_write(param_addr(r), level_reg[lv][r]);
     end
@@ -1549,6 +1551,10 @@
   int race_start_edge = 0;
   longint race_start_ps = 0;
 
+  // the flag run of +flags, and the levels cut by rst_n
+  string flags_run = "";
+  int flags_cut_levels = 0;
+
   function automatic longint time_ps(input realtime t);
     return longint'($rtoi(t * 1000.0 + 0.5));
   endfunction
@@ -1765,6 +1771,8 @@
     logic [31:0] status;
     logic [31:0] expected;
     string place;
+    bit cut;
+    realtime cut_time;
 
     case (offset)
       0: place = "at the edge that sets DONE";
@@ -1772,9 +1780,24 @@
       default: place = "two edges after the edge that sets DONE";
     endcase
     expected = offset == 0 ? STATUS_DONE : 32'h0;
+    cut = offset == 0 && flags_run == "cut_2ns";
+    if (cut) place = {place, ", with rst_n 2.0 ns before it"};
     new_pass();
     race_start();
     if (stop_requested) return;
+    if (cut) begin
+      cut_time = cfg_edge_time(race_start_edge + set_edge) - 0.5 * CFG_PERIOD_NS;
+      if (cut_time <= (race_start_ps + first_word) / 1000.0) begin
+        flags_unplaced($sformatf("write %s: rst_n would come before the last output word", place));
+        return;
+      end
+      fork
+        begin
+          #(cut_time - $realtime);
+          rst_n = 1'b0;
+        end
+      join_none
+    end
     race_requests(set_edge + offset - 2, '{1'b0, 1'b1, 1'b0, 1'b0}, 3, data);
     if (stop_requested) return;
     repeat (4) @(posedge cfg_clk);
@@ -1806,9 +1829,549 @@
       fail($sformatf("done_race: write %s: STATUS %08h at the end of the level, %08h expected", place, status, expected));
     end
     $display("done_race: write %s: STATUS %08h, then %08h", place, data[2], status);
+    if (cut) begin
+      flags_release(1'b0, status, "rst_n 2.0 ns before the edge that sets DONE");
+      flags_expect(status, STATUS_DONE, "first read at the release of rst_n 2.0 ns before the edge that sets DONE");
+      flags_cut_levels++;
+    end
     if (offset == 0) clear_done(32'h0);
   endtask
 
+  // saturation flags of ECO 1
+  // the release 1.0 checks above compare whole STATUS words, so STATUS reads reach them without
+  // bits 5 and 6, and the flag monitor below judges those two bits in every STATUS read
+  localparam logic [31:0] STATUS_FLAGS = 32'h60;
+
+  logic [1:0] flags_mem [MAX_LEVELS];
+  int flags_level = 0;
+  int flags_level_base = 0;
+
+  task automatic flags_load();
+    read_hex("flags.hex", 8);
+    if (stop_requested) return;
+    if (hex_lines.size() != levels) begin
+      fail($sformatf("flags.hex: %0d lines for %0d levels", hex_lines.size(), levels));
+      return;
+    end
+    foreach (hex_lines[n]) begin
+      if ((hex_lines[n][31:0] & ~STATUS_FLAGS) != 32'h0) begin
+        fail($sformatf("flags.hex line %0d: %08h holds bits other than 5 and 6", n + 1, hex_lines[n][31:0]));
+        return;
+      end
+      flags_mem[n] = hex_lines[n][6:5];
+    end
+    hex_lines.delete();
+  endtask
+
+  task automatic flags_program(input int lv);
+    flags_level = lv;
+  endtask
+
+  // the request taken at the last cfg_clk edge, and whether a START in it could launch a level
+  logic flags_request = 1'b0;
+  logic flags_request_we = 1'b0;
+  logic [7:0] flags_request_addr = 8'h00;
+  logic [31:0] flags_request_wdata = 32'h0;
+  logic flags_request_launches = 1'b0;
+  int flags_rst_high_edges = 0;
+
+  wire flags_status_ack = cfg_ack === 1'b1 && flags_request && !flags_request_we && flags_request_addr == ADDR_STATUS;
+
+  assign cfg_rdata = flags_status_ack ? cfg_rdata_pins & ~STATUS_FLAGS : cfg_rdata_pins;
+
+  // what STATUS must show: the flags of the last level that set DONE, and those of the level in flight
+  logic [1:0] flags_shown = 2'b00;
+  logic [1:0] flags_next = 2'b00;
+  bit flags_armed = 1'b0;
+  bit flags_done = 1'b0;
+  bit flags_done_at_start = 1'b0;
+  bit flags_rst_seen = 1'b0;
+  bit flags_cfg_reset_seen = 1'b0;
+  bit flags_busy_after_reset = 1'b0;
+  int flags_armed_level = 0;
+  string flags_armed_case = "";
+  realtime flags_start_time = 0;
+  int flags_reads = 0;
+  int flags_set = 0;
+  int flags_unset = 0;
+
+  function automatic string flags_text(input logic [1:0] flags);
+    return $sformatf("MERGE_SAT %0d SMOOTH_SAT %0d", flags[0], flags[1]);
+  endfunction
+
+  function automatic void flags_judge(input logic [31:0] status);
+    logic [1:0] seen;
+    logic [1:0] expected;
+    bit completed;
+    seen = status[6:5];
+    flags_reads++;
+    if ($isunknown(status[6:0])) begin
+      fail($sformatf("flags: STATUS %08h has unknown bits", status));
+      return;
+    end
+    if (flags_armed && status[0]) begin
+      if (flags_cfg_reset_seen) begin
+        flags_busy_after_reset = 1'b1;
+      end
+      if (seen !== flags_shown) begin
+        fail($sformatf("flags: STATUS %08h while a level runs, %s of the last level that set DONE expected",
+                       status, flags_text(flags_shown)));
+      end
+    end else if (flags_armed) begin
+      // a level cut by rst_n sets DONE or leaves DONE and both flags as they were
+      if (flags_rst_seen) begin
+        if (flags_done_at_start) begin
+          fail("flags: a level cut by rst_n began with DONE set, so its outcome cannot be told");
+        end
+        completed = status[1];
+      end else begin
+        completed = !(flags_cfg_reset_seen && !flags_busy_after_reset);
+      end
+      expected = completed ? flags_next : flags_shown;
+      if (seen !== expected && completed) begin
+        fail($sformatf("flags: STATUS %08h at the end of level %0d of %s, the model's %s expected (the last level left %s)",
+                       status, flags_armed_level, flags_armed_case, flags_text(expected), flags_text(flags_shown)));
+      end else if (seen !== expected) begin
+        fail($sformatf("flags: STATUS %08h after level %0d of %s ended without DONE, %s unchanged expected",
+                       status, flags_armed_level, flags_armed_case, flags_text(expected)));
+      end
+      if (completed) begin
+        flags_set++;
+      end else begin
+        flags_unset++;
+      end
+      if (seen === expected && completed) begin
+        $display("flags: level %0d of %s set DONE with %s, as the model gives", flags_armed_level, flags_armed_case,
+                 flags_text(seen));
+      end else if (seen === expected) begin
+        $display("flags: level %0d of %s ended without DONE, %s kept", flags_armed_level, flags_armed_case, flags_text(seen));
+      end
+      flags_shown = expected;
+      flags_armed = 1'b0;
+    end else if (seen !== flags_shown) begin
+      fail($sformatf("flags: STATUS %08h with no level running, %s expected", status, flags_text(flags_shown)));
+    end
+    flags_done = status[1];
+  endfunction
+
+  always @(posedge cfg_clk) begin
+    if (cfg_ack === 1'b1 && flags_request) begin
+      if (flags_request_we && flags_request_addr == ADDR_CTRL && flags_request_wdata[0] && flags_request_launches && !flags_armed) begin
+        flags_armed = 1'b1;
+        flags_next = flags_mem[flags_level];
+        flags_done_at_start = flags_done;
+        flags_rst_seen = 1'b0;
+        flags_cfg_reset_seen = 1'b0;
+        flags_busy_after_reset = 1'b0;
+        flags_armed_level = flags_level_base + flags_level;
+        flags_armed_case = case_dir;
+        flags_start_time = $realtime;
+      end
+      if (flags_request_we && flags_request_addr == ADDR_STATUS && flags_request_wdata[1]) begin
+        flags_done = 1'b0;
+      end
+      if (!flags_request_we && flags_request_addr == ADDR_STATUS) begin
+        flags_judge(cfg_rdata_pins);
+      end
+    end
+
+    // cfg_rst_n returns the flags to 0, and rst_n cuts the level in flight
+    if (!cfg_rst_n) begin
+      flags_shown = 2'b00;
+      flags_done = 1'b0;
+      flags_cfg_reset_seen = flags_armed;
+      flags_busy_after_reset = 1'b0;
+    end
+    if (!rst_n && flags_armed) begin
+      flags_rst_seen = 1'b1;
+    end
+
+    // a START launches only once the register side has left the rst_n reset, two edges after its release
+    flags_request <= cfg_req === 1'b1 && cfg_ack !== 1'b1;
+    flags_request_we <= cfg_we;
+    flags_request_addr <= cfg_addr;
+    flags_request_wdata <= cfg_wdata;
+    flags_request_launches <= rst_n && (test_mode || flags_rst_high_edges >= 2);
+    flags_rst_high_edges <= !rst_n ? 0 : flags_rst_high_edges < 8 ? flags_rst_high_edges + 1 : flags_rst_high_edges;
+  end
+
+  task automatic flags_finish();
+    if (flags_armed) begin
+      fail($sformatf("flags: the level started at %0.1f ns was never seen to end in a STATUS read", flags_start_time));
+    end else if (flags_set == 0) begin
+      fail("flags: no level of this run set DONE");
+    end else begin
+      $display("flags: %0d STATUS reads judged, %0d levels set DONE, %0d ended without it", flags_reads, flags_set, flags_unset);
+    end
+  endtask
+
+  // flag sequence: the levels of the flag case timed as in done_race, so that each takes the same cycles
+  localparam int FLAG_MERGE = 0;
+  localparam int FLAG_SMOOTH = 1;
+  localparam int FLAG_OUTSIDE = 2;
+
+  string flags_root = "tests/cases";
+  longint flags_last_word_ps = 0;
+  int flags_set_edge = 0;
+
+  // the flag case cut down to one level, which then stands as level 0 with its streams from word 0
+  task automatic flags_use_level(input int lv);
+    int first;
+    case_dir = {flags_root, "/sat_flags"};
+    load_case();
+    if (!stop_requested) flags_load();
+    if (stop_requested) return;
+    if (levels != 3) begin
+      fail($sformatf("%s holds %0d levels, 3 expected", case_dir, levels));
+      return;
+    end
+    flags_level_base = lv;
+    first = cum_feat[lv] - level_feat[lv];
+    for (int n = 0; n < level_feat[lv]; n++) feat_mem[n] = feat_mem[first + n];
+    first = cum_skip[lv] - level_skip[lv];
+    for (int n = 0; n < level_skip[lv]; n++) skip_mem[n] = skip_mem[first + n];
+    first = cum_merged[lv] - level_merged[lv];
+    for (int n = 0; n < level_merged[lv]; n++) exp_merged[n] = exp_merged[first + n];
+    first = cum_smooth[lv] - level_smooth[lv];
+    for (int n = 0; n < level_smooth[lv]; n++) exp_smooth[n] = exp_smooth[first + n];
+    for (int n = 0; n < LAT_WEIGHTS; n++) w_lat_mem[n] = w_lat_mem[lv * LAT_WEIGHTS + n];
+    for (int n = 0; n < SMOOTH_WEIGHTS; n++) w_sm_mem[n] = w_sm_mem[lv * SMOOTH_WEIGHTS + n];
+    for (int n = 0; n < PAR_LINES; n++) par_mem[n] = par_mem[lv * PAR_LINES + n];
+    level_reg[0] = level_reg[lv];
+    level_feat[0] = level_feat[lv];
+    level_skip[0] = level_skip[lv];
+    level_wgt[0] = level_wgt[lv];
+    level_merged[0] = level_merged[lv];
+    level_smooth[0] = level_smooth[lv];
+    flags_mem[0] = flags_mem[lv];
+    levels = 1;
+    cum_feat[0] = level_feat[0];
+    cum_skip[0] = level_skip[0];
+    cum_wgt[0] = level_wgt[0];
+    cum_merged[0] = level_merged[0];
+    cum_smooth[0] = level_smooth[0];
+    feat_total = level_feat[0];
+    skip_total = level_skip[0];
+    merged_total = level_merged[0];
+    smooth_total = level_smooth[0];
+    build_weights(0);
+    feat_end = feat_total;
+    skip_end = skip_total;
+    wgt_end = wgt_total;
+    new_pass();
+    program_level(0);
+  endtask
+
+  function automatic realtime cfg_edge_time(input int edge_index);
+    return CFG_PHASE_NS + CFG_PERIOD_NS / 2.0 + edge_index * CFG_PERIOD_NS;
+  endfunction
+
+  // the first STATUS read after a reset is presented as the reset is released
+  task automatic flags_release(input bit cfg_side, output logic [31:0] status, input string what);
+    int waited;
+    if (cfg_side) begin
+      release_cfg_reset(ADDR_STATUS, status, what);
+      return;
+    end
+    @(negedge cfg_clk);
+    cfg_req = 1'b1;
+    cfg_we = 1'b0;
+    cfg_addr = ADDR_STATUS;
+    #(1.1);
+    rst_n = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+    end while (cfg_ack !== 1'b1 && waited < 20);
+    status = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    if (waited != 2) begin
+      fail($sformatf("%s: STATUS read presented at the release of rst_n acknowledged at edge %0d, expected 2", what, waited));
+    end
+  endtask
+
+  task automatic flags_pulse_cfg_reset(output logic [31:0] status, input string what);
+    @(negedge cfg_clk);
+    #(0.9);
+    cfg_rst_n = 1'b0;
+    repeat (3) @(posedge cfg_clk);
+    flags_release(1'b1, status, what);
+  endtask
+
+  // STATUS at every other edge of one parity from START until BUSY falls
+  task automatic flags_poll(input int parity, input bit done_before, output int last_busy, output int first_idle);
+    int taken;
+    int polls;
+    last_busy = -1;
+    first_idle = -1;
+    @(negedge cfg_clk);
+    if ((cfg_edge_index($realtime) - race_start_edge) % 2 != parity) begin
+      @(negedge cfg_clk);
+    end
+    cfg_req = 1'b1;
+    cfg_we = 1'b0;
+    cfg_addr = ADDR_STATUS;
+    for (polls = 0; polls < RACE_POLL_LIMIT && !stop_requested; polls++) begin
+      @(posedge cfg_clk);
+      if (cfg_ack !== 1'b1) continue;
+      taken = cfg_edge_index($realtime) - 1 - race_start_edge;
+      if (cfg_rdata[0] === 1'b1) begin
+        last_busy = taken;
+        if (cfg_rdata !== (done_before ? STATUS_BUSY | STATUS_DONE : STATUS_BUSY)) begin
+          fail($sformatf("flags: STATUS %08h at edge %0d after START, BUSY with DONE %0d expected", cfg_rdata, taken, done_before));
+        end
+      end else begin
+        first_idle = taken;
+        if (cfg_rdata !== STATUS_DONE) begin
+          fail($sformatf("flags: STATUS %08h when BUSY fell, DONE alone expected", cfg_rdata));
+        end
+        break;
+      end
+    end
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    if (first_idle < 0 || last_busy < 0) begin
+      fail($sformatf("flags: BUSY not seen to fall in %0d cfg_clk cycles", polls));
+    end
+  endtask
+
+  function automatic void flags_unplaced(input string reason);
+    fail($sformatf("flags: a reset cannot be placed against the edge that sets DONE: %s", reason));
+  endfunction
+
+  task automatic flags_level_end(input string what);
+    if (merged_count != merged_total || smooth_count != smooth_total) begin
+      fail($sformatf("flags: %s: %0d merged and %0d smoothed words at the end, expected %0d and %0d",
+                     what, merged_count, smooth_count, merged_total, smooth_total));
+    end
+    @(negedge clk);
+    output_allowed = 1'b0;
+    watch_progress = 1'b0;
+  endtask
+
+  task automatic flags_expect(input logic [31:0] status, input logic [31:0] expected, input string what);
+    if (status !== expected) begin
+      fail($sformatf("flags: %s: STATUS %08h, %08h expected besides the flags", what, status, expected));
+    end
+  endtask
+
+  // rst_n asserted at a given time after START, held for four cfg_clk cycles
+  task automatic flags_cut(input realtime at, output logic [31:0] status, input string what);
+    if (at <= $realtime) begin
+      flags_unplaced($sformatf("%s: %0.3f ns had passed", what, at));
+      return;
+    end
+    #(at - $realtime);
+    rst_n = 1'b0;
+    repeat (4) @(posedge cfg_clk);
+    flags_release(1'b0, status, what);
+    @(negedge clk);
+    output_allowed = 1'b0;
+    watch_progress = 1'b0;
+  endtask
+
+  // rst_n across the end of a level of the present case, with DONE clear at START so that the outcome
+  // shows: before its last output word (phase 0), 1.5 and 0.5 cfg_clk cycles before the edge that sets
+  // DONE (phases 1 and 2), from that edge and word as polled levels of the case found them. Each lands
+  // half a cycle from the nearest cfg_clk edge, where the interface fixes whether DONE is set.
+  task automatic flags_cuts(input int set_edge, input longint last_word_ps, input bit [2:0] phases);
+    logic [31:0] status;
+    realtime last_time;
+    realtime set_time;
+    realtime cut_time;
+    string what;
+    for (int phase = 0; phase < 3 && !stop_requested; phase++) begin
+      if (!phases[phase]) continue;
+      cfg_write(ADDR_STATUS, STATUS_DONE);
+      new_pass();
+      race_start();
+      last_time = (race_start_ps + last_word_ps) / 1000.0;
+      set_time = cfg_edge_time(race_start_edge + set_edge);
+      case (phase)
+        0: cut_time = last_time - 1.5 * period_ns;
+        1: cut_time = set_time - 1.5 * CFG_PERIOD_NS;
+        default: cut_time = set_time - 0.5 * CFG_PERIOD_NS;
+      endcase
+      if (phase == 0) begin
+        what = "rst_n before the last output word";
+      end else begin
+        what = $sformatf("rst_n %0.1f ns before the edge that sets DONE", set_time - cut_time);
+      end
+      if (phase > 0 && cut_time <= last_time) begin
+        flags_unplaced($sformatf("%s comes before the last output word", what));
+        return;
+      end
+      flags_cut(cut_time, status, what);
+      if (stop_requested) return;
+      if (phase > 0 && time_ps(last_output_time) - race_start_ps != last_word_ps) begin
+        flags_unplaced($sformatf("%s: the last output word came at another time after START than in the polled levels", what));
+      end
+
+      // DONE is set only by a reset in the last cfg_clk cycle before its edge
+      flags_expect(status, phase == 2 ? STATUS_DONE : 32'h0, {"first read after ", what});
+      if (phase == 0 && merged_count + smooth_count >= merged_total + smooth_total) begin
+        flags_unplaced("every output word was taken before rst_n");
+      end
+      flags_cut_levels++;
+      if (status[1]) begin
+        $display("flags: %s: DONE set", what);
+      end else begin
+        $display("flags: %s: DONE not set", what);
+      end
+    end
+  endtask
+
+  // the edge that sets DONE, from two equal levels read at even and at odd edges
+  function automatic int flags_settle(input int last_busy [2], input int first_idle [2], input longint last_word [2],
+                                      input longint first_word [2]);
+    int set_edge;
+    set_edge = last_busy[0] > last_busy[1] ? last_busy[0] : last_busy[1];
+    if (last_word[0] != last_word[1] || first_word[0] != first_word[1]) begin
+      flags_unplaced($sformatf("the two polled levels gave their first and last output words at %0d and %0d ps, and at %0d and %0d ps",
+                               first_word[0], last_word[0], first_word[1], last_word[1]));
+      return -1;
+    end
+    if (last_busy[0] + last_busy[1] != 2 * set_edge - 1 || first_idle[0] + first_idle[1] != 2 * set_edge + 3) begin
+      flags_unplaced($sformatf("reads disagree: BUSY last seen at edges %0d and %0d, gone at %0d and %0d",
+                               last_busy[0], last_busy[1], first_idle[0], first_idle[1]));
+      return -1;
+    end
+    return set_edge;
+  endfunction
+
+  // the last output word of a merge clamp level read at even edges, and with a second level read at
+  // odd edges the edge that sets DONE
+  task automatic flags_find(input int parities, output int set_edge, output longint last_word_ps);
+    int last_busy [2];
+    int first_idle [2];
+    longint last_word [2];
+    longint first_word [2];
+    set_edge = -1;
+    last_word_ps = -1;
+    for (int parity = 0; parity < parities; parity++) begin
+      flags_use_level(FLAG_MERGE);
+      if (stop_requested) return;
+      cfg_write(ADDR_STATUS, STATUS_DONE);
+      race_start();
+      flags_poll(parity, 1'b0, last_busy[parity], first_idle[parity]);
+      if (stop_requested) return;
+      wait_merged(merged_total);
+      wait_smoothed(smooth_total);
+      flags_level_end("polled merge clamp level");
+      last_word[parity] = time_ps(last_output_time) - race_start_ps;
+      first_word[parity] = time_ps(first_smooth_time) - race_start_ps;
+      if (stop_requested) return;
+    end
+    last_word_ps = last_word[0];
+    if (parities == 2) begin
+      set_edge = flags_settle(last_busy, first_idle, last_word, first_word);
+      if (set_edge < 0) return;
+      $display("flags: DONE is set at edge %0d after START, %0d ps after the last output word", set_edge,
+               time_ps(cfg_edge_time(race_start_edge + set_edge)) - race_start_ps - last_word_ps);
+    end
+  endtask
+
+  task automatic run_flag_sequence();
+    logic [31:0] status;
+    int last_busy [2];
+    int first_idle [2];
+    longint last_word [2];
+    longint first_word [2];
+
+    // from DONE and both flags at 0, with a STATUS read in the first cycle after cfg_rst_n
+    flags_pulse_cfg_reset(status, "flags: cfg_rst_n before the flag levels");
+    flags_expect(status, 32'h0, "first read after cfg_rst_n");
+
+    // a merge clamp, then a smoothing clamp with DONE still set, read at every edge between them
+    for (int parity = 0; parity < 2; parity++) begin
+      flags_use_level(parity == 0 ? FLAG_MERGE : FLAG_SMOOTH);
+      if (stop_requested) return;
+      race_start();
+      flags_poll(parity, parity == 1, last_busy[parity], first_idle[parity]);
+      if (stop_requested) return;
+      wait_merged(merged_total);
+      wait_smoothed(smooth_total);
+      flags_level_end(parity == 0 ? "merge clamp level" : "smoothing clamp level");
+      last_word[parity] = time_ps(last_output_time) - race_start_ps;
+      first_word[parity] = time_ps(first_smooth_time) - race_start_ps;
+      if (stop_requested) return;
+    end
+    flags_set_edge = flags_settle(last_busy, first_idle, last_word, first_word);
+    if (flags_set_edge < 0) return;
+    flags_last_word_ps = last_word[0];
+    $display("flags: STATUS read at every edge from START to DONE; DONE is set at edge %0d after START, %0d ps after the last output word",
+             flags_set_edge, time_ps(cfg_edge_time(race_start_edge + flags_set_edge)) - race_start_ps - flags_last_word_ps);
+
+    // rst_n after DONE, and a START written while it is asserted
+    @(negedge clk);
+    #(0.2);
+    rst_n = 1'b0;
+    repeat (3) @(posedge cfg_clk);
+    cfg_write(ADDR_CTRL, 32'h1);
+    flags_release(1'b0, status, "rst_n after DONE");
+    flags_expect(status, STATUS_DONE, "first read after rst_n asserted after DONE");
+    expect_quiet(100, "flags: after a START written while rst_n was asserted");
+
+    // a level with clamps outside the image alone, with cfg_rst_n in mid-level
+    flags_use_level(FLAG_OUTSIDE);
+    if (stop_requested) return;
+    race_start();
+    wait_smoothed(30);
+    flags_pulse_cfg_reset(status, "flags: cfg_rst_n in mid-level");
+    flags_expect(status, STATUS_BUSY, "first read after cfg_rst_n in mid-level");
+    wait_level_end(0, 32'h0, 1'b1);
+    if (stop_requested) return;
+
+    // rst_n across the end of a merge clamp level, at 2 lanes; the sign-off's bench spreads these cuts over three runs
+    if ($test$plusargs("flag_cuts")) begin
+      flags_use_level(FLAG_MERGE);
+      flags_cuts(flags_set_edge, flags_last_word_ps, 3'b111);
+    end
+    if (stop_requested) return;
+
+    // writes to STATUS leave both flags
+    cfg_read(ADDR_STATUS, status);
+    cfg_write(ADDR_STATUS, 32'h7C);
+    cfg_expect(ADDR_STATUS, status, "flags: after a write of 1 to bits 2 to 6");
+    cfg_write(ADDR_STATUS, STATUS_DONE);
+    cfg_expect(ADDR_STATUS, 32'h0, "flags: after DONE is cleared");
+  endtask
+
+  // the flag run of +flags after the run itself, on the flag case
+  task automatic flags_after_run();
+    string run_case;
+    int run_merged;
+    int run_smoothed;
+    int set_edge;
+    longint last_word_ps;
+    if (flags_run == "cut_2ns") begin
+      if (flags_cut_levels == 0) fail("flags: +flags=cut_2ns cut no level; it runs with done_race");
+    end else if (flags_run != "") begin
+      void'($value$plusargs("cases=%s", flags_root));
+      run_case = case_dir;
+      run_merged = merged_total;
+      run_smoothed = smooth_total;
+      case (flags_run)
+        "sequence": run_flag_sequence();
+        "cut_6ns": begin
+          flags_find(2, set_edge, last_word_ps);
+          if (!stop_requested) flags_cuts(set_edge, last_word_ps, 3'b010);
+        end
+        default: begin
+          flags_find(1, set_edge, last_word_ps);
+          if (!stop_requested) flags_cuts(set_edge, last_word_ps, 3'b001);
+        end
+      endcase
+      case_dir = run_case;
+      flags_level_base = 0;
+      merged_total = run_merged;
+      smooth_total = run_smoothed;
+    end
+    if (!stop_requested) flags_finish();
+  endtask
+
   // test sequence
   initial begin
     int seed;
@@ -1842,6 +2405,12 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!stop_requested) load_case();
+    void'($value$plusargs("flags=%s", flags_run));
+    case (flags_run)
+      "", "sequence", "cut_2ns", "cut_6ns", "cut_last_word": ;
+      default: fail($sformatf("unknown flag run %s", flags_run));
+    endcase
+    if (!stop_requested) flags_load();
     if (!stop_requested) power_on();
     if (!stop_requested && test_name == "two_channels") cross_check_weights();
     if (!stop_requested) begin
@@ -1854,6 +2423,7 @@
         default: run_levels(32'h0);
       endcase
     end
+    if (!stop_requested) flags_after_run();
     if (!stop_requested) begin
       $display("%s: %0d merged and %0d smoothed words checked, %0d cycles", test_name, merged_total, smooth_total, cycle);
       verdict_ready = 1'b1;
Only in b/tb: fpn_merge_tb.sv.orig
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-23 11:59:03.521530260 +0000
+++ b/tb/run.sh	2026-12-23 11:59:03.525854528 +0000
@@ -1,6 +1,9 @@
 #!/bin/sh
 set -e
-cd "$(dirname "$0")/.."
+# BENCH_SOURCE runs the bench of a patched copy of the project from the project root
+if [ -z "$BENCH_SOURCE" ]; then
+  cd "$(dirname "$0")/.."
+fi
 
 if [ $# -eq 0 ]; then
   set -- workload bank_rotation skip_ahead two_channels resets backpressure channels formats pyramid odd_height framing done_race
@@ -8,6 +11,9 @@
 
 # BENCH_LANES=2 builds the bench on a 2-lane copy of the RTL, and BENCH_PATCH=FILE on a patched copy
 bench_dir=build/tb
+if [ -n "$BENCH_SOURCE" ]; then
+  bench_dir=$(dirname "$BENCH_SOURCE")/tb
+fi
 if [ -n "$BENCH_LANES" ]; then
   bench_dir=${bench_dir}_lanes_$BENCH_LANES
 fi
@@ -15,7 +21,7 @@
   [ -f "$BENCH_PATCH" ] || { echo "no patch $BENCH_PATCH"; exit 1; }
   bench_dir=${bench_dir}_$(basename "$BENCH_PATCH" .patch)
 fi
-bench="make -s -f tools/sim.mk BENCH_DIR=$bench_dir BENCH_LANES=$BENCH_LANES BENCH_PATCH=$BENCH_PATCH"
+bench="make -s -f tools/sim.mk BENCH_DIR=$bench_dir BENCH_LANES=$BENCH_LANES BENCH_PATCH=$BENCH_PATCH BENCH_SOURCE=$BENCH_SOURCE"
 
 $bench bench-build
 
