--- a/tb/fpn_merge_tb.sv
+++ b/tb/fpn_merge_tb.sv
@@ -6,8 +6,8 @@
   localparam int MAX_LEVELS = 4;
   localparam int MAX_FEAT = 65536;
   localparam int MAX_SKIP = 32768;
-  localparam int MAX_WGT = 262144;
-  localparam int MAX_OUT = 32768;
+  localparam int MAX_WGT = 1048576;
+  localparam int MAX_OUT = 65536;
   localparam int LAT_WEIGHTS = 64 * 128;
   localparam int SMOOTH_WEIGHTS = 64 * 64 * 9;
   localparam int PAR_LINES = 128;
@@ -29,8 +29,8 @@
   localparam real CFG_PHASE_NS = 1.313;
 
   // the first request that the register port can take after cfg_rst_n
-  // rises is sampled at this edge: two synchronizer stages, then one cycle
-  localparam int CFG_FIRST_TAKEN_EDGE = 3;
+  // rises is sampled at this edge: two synchronizer stages, then two cycles
+  localparam int CFG_FIRST_TAKEN_EDGE = 4;
 
   // polling and time limits
   localparam int POLL_CFG_CYCLES = 512;
@@ -733,6 +733,24 @@
 
 
   // output monitor
+  string out_case = "";
+  int run_limit = RUN_LIMIT;
+
+  // with +reset_ports no port may be ready or valid at the first edge after its reset falls
+  bit reset_ports = 1'b0;
+  string reset_fall = "";
+
+  function automatic string handshakes();
+    string text;
+    text = "";
+    if (feat_tvalid && feat_tready) text = {text, " feat"};
+    if (skip_tvalid && skip_tready) text = {text, " skip"};
+    if (wgt_tvalid && wgt_tready) text = {text, " wgt"};
+    if (out_tvalid && out_tready) text = {text, " out"};
+    if (text == "") text = " none";
+    return text;
+  endfunction
+
   function automatic string out_place(input bit smoothed, input int n);
     int lv;
     int first;
@@ -743,7 +761,7 @@
     end
     first = lv == 0 ? 0 : (smoothed ? cum_smooth[lv - 1] : cum_merged[lv - 1]);
     row_words = smoothed ? smooth_row_words : merged_row_words;
-    return $sformatf("level %0d row %0d word %0d", lv, (n - first) / row_words, (n - first) % row_words);
+    return $sformatf("%slevel %0d row %0d word %0d", out_case, lv, (n - first) / row_words, (n - first) % row_words);
   endfunction
 
   always @(posedge clk) begin
@@ -753,9 +771,14 @@
       rst_low_edges <= 0;
     end
 
-    if (monitor_on && !rst_n && rst_low_edges >= 1) begin
+    if (monitor_on && !rst_n && (rst_low_edges >= 1 || reset_ports)) begin
       if (feat_tready !== 1'b0 || skip_tready !== 1'b0 || wgt_tready !== 1'b0 || out_tvalid !== 1'b0) begin
-        fail($sformatf("rst_n asserted: tready feat %b skip %b wgt %b, out_tvalid %b", feat_tready, skip_tready, wgt_tready, out_tvalid));
+        if (rst_low_edges == 0) begin
+          fail($sformatf("reset ports: first clk edge after rst_n fell, cycle %0d%s: tready feat %b skip %b wgt %b, out_tvalid %b, handshakes%s",
+                         cycle, reset_fall, feat_tready, skip_tready, wgt_tready, out_tvalid, handshakes()));
+        end else begin
+          fail($sformatf("rst_n asserted: tready feat %b skip %b wgt %b, out_tvalid %b", feat_tready, skip_tready, wgt_tready, out_tvalid));
+        end
       end
     end
 
@@ -833,8 +856,8 @@
       end
     end
 
-    if (cycle == RUN_LIMIT) begin
-      fail($sformatf("watchdog: run limit of %0d cycles reached", RUN_LIMIT));
+    if (cycle == run_limit) begin
+      fail($sformatf("watchdog: run limit of %0d cycles reached", run_limit));
     end
   end
 
@@ -847,29 +870,45 @@
   logic cfg_last_ack = 1'b0;
   logic cfg_last_taken = 1'b0;
 
-  // test_mode bypasses the reset synchronizers
+  // test_mode bypasses the two stages of the reset synchronizers
   function automatic int cfg_first_taken_edge();
-    return test_mode ? 1 : CFG_FIRST_TAKEN_EDGE;
+    return test_mode ? CFG_FIRST_TAKEN_EDGE - 2 : CFG_FIRST_TAKEN_EDGE;
   endfunction
 
+  // a cfg_rst_n pulse between two edges counts as asserted at the second
+  bit cfg_reset_fell = 1'b0;
+  bit flags_cfg_reset_fell = 1'b0;
+
+  always @(negedge cfg_rst_n) begin
+    cfg_reset_fell = 1'b1;
+    flags_cfg_reset_fell = 1'b1;
+  end
+
   always @(posedge cfg_clk) begin
+    bit pulse;
+    int high_edges;
+    pulse = cfg_rst_n && cfg_reset_fell;
+    cfg_reset_fell = 1'b0;
+    high_edges = pulse ? 0 : cfg_high_edges;
     if (!cfg_rst_n) begin
       cfg_low_edges <= cfg_low_edges + 1;
       cfg_high_edges <= 0;
     end else begin
       cfg_low_edges <= 0;
-      if (cfg_high_edges < 1000) begin
-        cfg_high_edges <= cfg_high_edges + 1;
+      if (high_edges < 1000) begin
+        cfg_high_edges <= high_edges + 1;
       end
     end
     if (cfg_monitor_on) begin
-      if (!cfg_rst_n) begin
-        if (cfg_low_edges >= 1 && cfg_ack !== 1'b0) begin
+      if (!cfg_rst_n || pulse) begin
+        if ((cfg_low_edges == 0 || pulse) && reset_ports && cfg_ack !== 1'b0) begin
+          fail($sformatf("reset ports: cfg_ack is 1 at the first cfg_clk edge after cfg_rst_n fell%s", reset_fall));
+        end else if (cfg_low_edges >= 1 && !pulse && cfg_ack !== 1'b0) begin
           fail("cfg_ack is 1 while cfg_rst_n is asserted");
         end
       end else if ($isunknown(cfg_ack)) begin
         fail("cfg_ack is unknown");
-      end else if (cfg_high_edges >= cfg_first_taken_edge()) begin
+      end else if (high_edges >= cfg_first_taken_edge()) begin
         if (cfg_ack !== cfg_last_taken) begin
           fail($sformatf("cfg_ack is %b in the cycle after an edge with cfg_req %b and cfg_ack %b", cfg_ack, cfg_last_req, cfg_last_ack));
         end
@@ -880,12 +919,12 @@
           fail("cfg_rdata unknown with cfg_ack");
         end
       end else if (cfg_ack !== 1'b0) begin
-        fail($sformatf("cfg_ack is 1 in edge %0d after the release of cfg_rst_n", cfg_high_edges + 1));
+        fail($sformatf("cfg_ack is 1 in edge %0d after the release of cfg_rst_n", high_edges + 1));
       end
     end
     cfg_last_req <= cfg_req;
     cfg_last_ack <= cfg_ack;
-    cfg_last_taken <= cfg_rst_n && cfg_high_edges + 1 >= cfg_first_taken_edge() && cfg_req && !cfg_ack;
+    cfg_last_taken <= cfg_rst_n && high_edges + 1 >= cfg_first_taken_edge() && cfg_req && !cfg_ack;
     if (cfg_req && !cfg_ack) begin
       cfg_last_we <= cfg_we;
     end
@@ -1779,14 +1818,15 @@
     bit cut;
     realtime cut_time;
 
+    // rst_n before the edge that would set DONE leaves DONE clear
+    cut = offset == 0 && flags_run == "cut_2ns";
     case (offset)
       0: place = "at the edge that sets DONE";
       1: place = "one edge after the edge that sets DONE";
       default: place = "two edges after the edge that sets DONE";
     endcase
-    expected = offset == 0 ? STATUS_DONE : 32'h0;
-    cut = offset == 0 && flags_run == "cut_2ns";
-    if (cut) place = {place, ", with rst_n 2.0 ns before it"};
+    if (cut) place = "at the edge that would set DONE, with rst_n 2.0 ns before it";
+    expected = offset == 0 && !cut ? STATUS_DONE : 32'h0;
     new_pass();
     race_start();
     if (stop_requested) return;
@@ -1835,8 +1875,8 @@
     end
     $display("done_race: write %s: STATUS %08h, then %08h", place, data[2], status);
     if (cut) begin
-      flags_release(1'b0, status, "rst_n 2.0 ns before the edge that sets DONE");
-      flags_expect(status, STATUS_DONE, "first read at the release of rst_n 2.0 ns before the edge that sets DONE");
+      flags_release(1'b0, status, "rst_n 2.0 ns before the edge that would set DONE");
+      flags_expect(status, 32'h0, "first read at the release of rst_n 2.0 ns before the edge that would set DONE");
       flags_cut_levels++;
     end
     if (offset == 0) clear_done(32'h0);
@@ -1959,18 +1999,30 @@
     flags_done = status[1];
   endfunction
 
+  function automatic void flags_arm();
+    flags_armed = 1'b1;
+    flags_next = flags_mem[flags_level];
+    flags_done_at_start = flags_done;
+    flags_rst_seen = 1'b0;
+    flags_cfg_reset_seen = 1'b0;
+    flags_busy_after_reset = 1'b0;
+    flags_armed_level = flags_level_base + flags_level;
+    flags_armed_case = case_dir;
+    flags_start_time = $realtime;
+  endfunction
+
+  // an rst_n pulse between two cfg_clk edges counts as asserted at the second
+  bit flags_rst_fell = 1'b0;
+
+  always @(negedge rst_n) begin
+    flags_rst_fell = 1'b1;
+  end
+
   always @(posedge cfg_clk) begin
+    int rst_high_edges;
     if (cfg_ack === 1'b1 && flags_request) begin
       if (flags_request_we && flags_request_addr == ADDR_CTRL && flags_request_wdata[0] && flags_request_launches && !flags_armed) begin
-        flags_armed = 1'b1;
-        flags_next = flags_mem[flags_level];
-        flags_done_at_start = flags_done;
-        flags_rst_seen = 1'b0;
-        flags_cfg_reset_seen = 1'b0;
-        flags_busy_after_reset = 1'b0;
-        flags_armed_level = flags_level_base + flags_level;
-        flags_armed_case = case_dir;
-        flags_start_time = $realtime;
+        flags_arm();
       end
       if (flags_request_we && flags_request_addr == ADDR_STATUS && flags_request_wdata[1]) begin
         flags_done = 1'b0;
@@ -1981,13 +2033,14 @@
     end
 
     // cfg_rst_n returns the flags to 0, and rst_n cuts the level in flight
-    if (!cfg_rst_n) begin
+    if (!cfg_rst_n || flags_cfg_reset_fell) begin
       flags_shown = 2'b00;
       flags_done = 1'b0;
       flags_cfg_reset_seen = flags_armed;
       flags_busy_after_reset = 1'b0;
     end
-    if (!rst_n && flags_armed) begin
+    flags_cfg_reset_fell = 1'b0;
+    if ((!rst_n || flags_rst_fell) && flags_armed) begin
       flags_rst_seen = 1'b1;
     end
 
@@ -1996,8 +2049,10 @@
     flags_request_we <= cfg_we;
     flags_request_addr <= cfg_addr;
     flags_request_wdata <= cfg_wdata;
-    flags_request_launches <= rst_n && (test_mode || flags_rst_high_edges >= 2);
-    flags_rst_high_edges <= !rst_n ? 0 : flags_rst_high_edges < 8 ? flags_rst_high_edges + 1 : flags_rst_high_edges;
+    rst_high_edges = rst_n && flags_rst_fell ? 0 : flags_rst_high_edges;
+    flags_rst_fell = 1'b0;
+    flags_request_launches <= rst_n && (test_mode || rst_high_edges >= 2);
+    flags_rst_high_edges <= !rst_n ? 0 : rst_high_edges < 8 ? rst_high_edges + 1 : rst_high_edges;
   end
 
   task automatic flags_finish();
@@ -2180,7 +2235,7 @@
   // rst_n across the end of a level of the present case, with DONE clear at START so that the outcome
   // shows: before its last output word (phase 0), 1.5 and 0.5 cfg_clk cycles before the edge that sets
   // DONE (phases 1 and 2), from that edge and word as polled levels of the case found them. Each lands
-  // half a cycle from the nearest cfg_clk edge, where the interface fixes whether DONE is set.
+  // half a cycle from the nearest cfg_clk edge, and none sets DONE.
   task automatic flags_cuts(input int set_edge, input longint last_word_ps, input bit [2:0] phases);
     logic [31:0] status;
     realtime last_time;
@@ -2214,8 +2269,7 @@
         flags_unplaced($sformatf("%s: the last output word came at another time after START than in the polled levels", what));
       end
 
-      // DONE is set only by a reset in the last cfg_clk cycle before its edge
-      flags_expect(status, phase == 2 ? STATUS_DONE : 32'h0, {"first read after ", what});
+      flags_expect(status, 32'h0, {"first read after ", what});
       if (phase == 0 && merged_count + smooth_count >= merged_total + smooth_total) begin
         flags_unplaced("every output word was taken before rst_n");
       end
@@ -2374,9 +2428,321 @@
       merged_total = run_merged;
       smooth_total = run_smoothed;
     end
+    if (!stop_requested) checks_after_run();
     if (!stop_requested) flags_finish();
   endtask
 
+  // checks of ECO 2, each switched on by its plusarg
+  bit column_bound = 1'b0;
+  bit surplus_strips = 1'b0;
+  bit short_resets = 1'b0;
+  bit cfg_reset_start = 1'b0;
+
+  // rst_n low across a count of clk edges, then the abandoned level: BUSY 0 and DONE clear
+  task automatic cut_level(input int edges, input realtime after_edge, input string what);
+    logic [31:0] status;
+    #(after_edge);
+    rst_n = 1'b0;
+    repeat (edges) @(posedge clk);
+    #(after_edge);
+    rst_n = 1'b1;
+    @(negedge clk);
+    output_allowed = 1'b0;
+    watch_progress = 1'b0;
+    repeat (8) @(posedge cfg_clk);
+    cfg_read(ADDR_STATUS, status);
+    if (status !== 32'h0) begin
+      fail($sformatf("%s: STATUS %08h 8 cfg_clk cycles after the release of rst_n, 00000000 expected", what, status));
+    end
+  endtask
+
+  // every stream at full rate and out_tready at 1
+  task automatic full_rate();
+    @(negedge clk);
+    ready_mode = 0;
+    gap_pct = 0;
+    feat_long_per_mille = 0;
+    skip_long_per_mille = 0;
+    wgt_long_per_10k = 0;
+  endtask
+
+  // another case of the cases folder
+  task automatic check_case(input string name);
+    full_rate();
+    case_dir = {flags_root, "/", name};
+    load_case();
+    if (!stop_requested) flags_load();
+    if (stop_requested) return;
+    for (int lv = 0; lv < levels; lv++) begin
+      run_limit += level_slots(lv) * (64 * groups + 8) * 32;
+    end
+    flags_level_base = 0;
+    build_weights(0);
+    feat_end = feat_total;
+    skip_end = skip_total;
+    wgt_end = wgt_total;
+    out_case = {name, " "};
+    new_pass();
+    run_levels(32'h0);
+    if (stop_requested) return;
+    $display("%s: every level checked, %0d merged and %0d smoothed words", name, merged_total, smooth_total);
+    out_case = "";
+  endtask
+
+  // transfer n of a stream, counted from 1, would complete at the next clk edge
+  function automatic bit transfer_pending(input int port, input int n);
+    case (port)
+      0: return feat_tvalid === 1'b1 && feat_tready === 1'b1 && feat_index == n - 1;
+      1: return skip_tvalid === 1'b1 && skip_tready === 1'b1 && skip_index == n - 1;
+      2: return wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && wgt_index == n - 1;
+      default: return out_tvalid === 1'b1 && out_tready === 1'b1 && merged_count + smooth_count == n - 1;
+    endcase
+  endfunction
+
+  // level 0 alone, so that no word of the next level waits in the engine after it
+  task automatic level_zero_streams();
+    feat_end = cum_feat[0];
+    skip_end = cum_skip[0];
+    wgt_end = cum_wgt[0];
+  endtask
+
+  task automatic all_streams();
+    feat_end = feat_total;
+    skip_end = skip_total;
+    wgt_end = wgt_total;
+  endtask
+
+  // rst_n falls in a cycle in which a port would transfer, and cfg_rst_n in an acknowledge cycle
+  task automatic run_reset_ports();
+    string port_name [4] = '{"feat", "skip", "wgt", "out"};
+    int transfers [3] = '{1, 10, 25};
+    realtime fall;
+    logic [31:0] status;
+    full_rate();
+    level_zero_streams();
+    program_level(0);
+    for (int trial = 0; trial < 12 && !stop_requested; trial++) begin
+      new_pass();
+
+      // the first transfers come while the START write is still being acknowledged
+      @(negedge clk);
+      output_allowed = 1'b1;
+      watch_progress = 1'b1;
+      fork
+        cfg_write(ADDR_CTRL, 32'h1);
+      join_none
+      do begin
+        @(posedge clk);
+        #(0.001);
+      end while (!transfer_pending(trial % 4, transfers[trial / 4]) && !stop_requested);
+      fall = (0.1 + 0.4 * (trial / 4)) * period_ns;
+      reset_fall = $sformatf(", %0.3f ns after an edge, with %s transfer %0d of the level pending", fall,
+                             port_name[trial % 4], transfers[trial / 4]);
+      $display("reset ports: rst_n falls%s, cycle %0d", reset_fall, cycle);
+      cut_level(4, fall - 0.001, {"reset ports: rst_n fell", reset_fall});
+      reset_fall = "";
+    end
+    for (int trial = 0; trial < 3 && !stop_requested; trial++) begin
+      @(negedge cfg_clk);
+      cfg_req = 1'b1;
+      cfg_we = 1'b0;
+      cfg_addr = ADDR_STATUS;
+      @(posedge cfg_clk);
+      fall = (0.1 + 0.4 * trial) * CFG_PERIOD_NS;
+      #(fall);
+      reset_fall = $sformatf(", %0.3f ns after the edge that took a read", fall);
+      $display("reset ports: cfg_rst_n falls%s", reset_fall);
+      cfg_rst_n = 1'b0;
+      cfg_req = 1'b0;
+      repeat (3) @(posedge cfg_clk);
+      release_cfg_reset(ADDR_CHANNELS, status, {"reset ports: cfg_rst_n fell", reset_fall});
+      reset_fall = "";
+    end
+    all_streams();
+    if (!stop_requested) begin
+      $display("reset ports: no port ready or valid at the first edge after 12 falls of rst_n and 3 of cfg_rst_n");
+    end
+  endtask
+
+  // rst_n pulses of 1 to 3 clk cycles, before the run's own levels
+  task automatic run_short_resets();
+    string where;
+    full_rate();
+    level_zero_streams();
+    program_level(0);
+    for (int point = 0; point < 2 && !stop_requested; point++) begin
+      for (int width = 1; width <= 3 && !stop_requested; width++) begin
+        new_pass();
+        start_level(0);
+        // 64 step slots after the first merged word, or 40 cycles after the first smoothed word
+        if (point == 0) begin
+          wait_merged(1);
+          repeat (64 * 32) @(posedge clk);
+          where = "in the drain of merge group 1";
+        end else begin
+          wait_smoothed(1);
+          repeat (40) @(posedge clk);
+          where = "in an active smoothing step slot";
+        end
+        if (stop_requested) return;
+        $display("short rst_n: %0d-cycle pulse %s, from cycle %0d", width, where, cycle);
+        cut_level(width, 0.3, $sformatf("short rst_n: %0d-cycle pulse %s", width, where));
+      end
+    end
+    all_streams();
+    new_pass();
+  endtask
+
+  // time to the next rising edge of clk, in ps
+  function automatic longint clk_delay_ps(input realtime t);
+    longint period;
+    longint since;
+    period = time_ps(clk_low + clk_high);
+    since = (time_ps(t) - time_ps(clk_low)) % period;
+    if (since < 0) since += period;
+    return since == 0 ? 0 : period - since;
+  endfunction
+
+  // cfg_rst_n from 1.5 to 3.95 ns after the cfg_clk edge that takes a START, for 1.0 ns, with a STATUS
+  // read presented at its release. Each fall is tried with the next clk edge in the first and in the
+  // second half of a clk cycle after that edge. Whether the engine took the START shows on its streams,
+  // and the first read that the port acknowledges must show it in BUSY. The first level that the engine
+  // took runs to its end with a START written while it runs, and rst_n cuts the others.
+  task automatic run_cfg_reset_start();
+    real fall_ns [9] = '{1.5, 2.25, 2.5, 2.75, 2.95, 3.25, 3.5, 3.75, 3.95};
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    longint delay;
+    longint period;
+    int edges;
+    bit late;
+    bit taken;
+    bit completed;
+    int taken_count;
+    int trials;
+    string what;
+    string outcome;
+    completed = 1'b0;
+    taken_count = 0;
+    trials = 2 * $size(fall_ns);
+    period = time_ps(clk_low + clk_high);
+    full_rate();
+    level_zero_streams();
+    for (int trial = 0; trial < trials && !stop_requested; trial++) begin
+      late = trial % 2 == 1;
+      new_pass();
+      program_level(0);
+
+      // START at the next edge whose clk edge follows in the wanted half of a clk cycle, away from 0
+      do begin
+        @(negedge cfg_clk);
+        delay = clk_delay_ps($realtime + CFG_PERIOD_NS / 2.0);
+      end while ((delay * 2 >= period) != late || delay * 50 < period || delay * 50 > period * 49);
+      what = $sformatf("cfg_rst_n %0.2f ns after the edge that took START (clk edge %0d ps after it)", fall_ns[trial / 2], delay);
+      output_allowed = 1'b1;
+      watch_progress = 1'b1;
+      cfg_req = 1'b1;
+      cfg_we = 1'b1;
+      cfg_addr = ADDR_CTRL;
+      cfg_wdata = 32'h1;
+      @(posedge cfg_clk);
+
+      // the reset may cut the acknowledge of the START, so the flag monitor learns of it here
+      if (!flags_armed) flags_arm();
+      fork
+        begin
+          #(fall_ns[trial / 2]);
+          cfg_rst_n = 1'b0;
+          #(1.0);
+          cfg_rst_n = 1'b1;
+        end
+        begin
+          @(negedge cfg_clk);
+          cfg_req = 1'b0;
+          cfg_we = 1'b0;
+          cfg_wdata = 32'h0;
+        end
+      join
+      cfg_req = 1'b1;
+      cfg_addr = ADDR_STATUS;
+
+      // the acknowledge comes one edge after the edge that takes the read
+      @(posedge cfg_clk);
+      edges = 0;
+      do begin
+        @(posedge cfg_clk);
+        edges++;
+      end while (cfg_ack !== 1'b1 && edges < 20);
+      first_read = cfg_rdata;
+      @(negedge cfg_clk);
+      cfg_req = 1'b0;
+      repeat (7) @(posedge cfg_clk);
+      cfg_read(ADDR_STATUS, second_read);
+      taken = feat_index > 0 || skip_index > 0 || wgt_index > 0;
+      if (taken) begin
+        outcome = "which the engine took";
+        taken_count++;
+      end else begin
+        outcome = "which the engine did not take";
+      end
+      $display("cfg_reset_start: %s, %s: read taken at edge %0d after the release, STATUS %08h, then %08h",
+               what, outcome, edges, first_read, second_read);
+      if (first_read[0] !== taken || second_read[0] !== taken) begin
+        fail($sformatf("cfg_reset_start: %s, %s: STATUS %08h from the read taken at edge %0d after the release, %08h 8 cycles later, BUSY %0d expected",
+                       what, outcome, first_read, edges, second_read, taken));
+        return;
+      end
+      if (!taken) begin
+        @(negedge clk);
+        output_allowed = 1'b0;
+        watch_progress = 1'b0;
+        expect_quiet(100, {"cfg_reset_start: after a START cancelled by ", what});
+      end else if (!completed) begin
+        cfg_write(ADDR_CTRL, 32'h1);
+        wait_level_end(0, 32'h0, 1'b1);
+        if (stop_requested) return;
+        clear_done(32'h0);
+        expect_quiet(100, {"cfg_reset_start: after the level of a START followed by ", what});
+        completed = 1'b1;
+      end else begin
+        @(posedge clk);
+        cut_level(4, 0.2, {"cfg_reset_start: rst_n after ", what});
+      end
+    end
+    all_streams();
+    if (!stop_requested && (!completed || taken_count == trials)) begin
+      fail($sformatf("cfg_reset_start: the engine took %0d of %0d STARTs, so the sweep missed one outcome", taken_count, trials));
+    end
+  endtask
+
+  // checks after the run's own sequence
+  task automatic checks_after_run();
+    string run_case;
+    int run_merged;
+    int run_smoothed;
+    void'($value$plusargs("cases=%s", flags_root));
+    run_case = case_dir;
+    run_merged = merged_total;
+    run_smoothed = smooth_total;
+
+    // a flag run leaves a level of the flag case in place of the run's own
+    if (reset_ports || cfg_reset_start) begin
+      load_case();
+      if (!stop_requested) flags_load();
+      if (stop_requested) return;
+      flags_level_base = 0;
+      build_weights(0);
+      all_streams();
+    end
+    if (reset_ports) run_reset_ports();
+    if (!stop_requested && cfg_reset_start) run_cfg_reset_start();
+    if (!stop_requested && column_bound) check_case("column_bound");
+    if (!stop_requested && surplus_strips) check_case("surplus_strips");
+    case_dir = run_case;
+    merged_total = run_merged;
+    smooth_total = run_smoothed;
+  endtask
+
   // test sequence
   initial begin
     int seed;
@@ -2416,7 +2782,13 @@
       default: fail($sformatf("unknown flag run %s", flags_run));
     endcase
     if (!stop_requested) flags_load();
+    column_bound = $test$plusargs("column_bound");
+    surplus_strips = $test$plusargs("surplus_strips");
+    reset_ports = $test$plusargs("reset_ports");
+    short_resets = $test$plusargs("short_resets");
+    cfg_reset_start = $test$plusargs("cfg_reset_start");
     if (!stop_requested) power_on();
+    if (!stop_requested && short_resets) run_short_resets();
     if (!stop_requested && test_name == "two_channels") cross_check_weights();
     if (!stop_requested) begin
       case (test_name)
