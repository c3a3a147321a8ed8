diff -ru eco_a/rtl/cfg_regs.sv eco_b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-23 01:35:44.840382256 +0000
+++ b/rtl/cfg_regs.sv	2026-12-23 01:35:48.685032384 +0000
@@ -18,6 +18,8 @@
   input  logic        cfg_rst_in_core,
   input  logic        running,
   input  logic [2:0]  errors,
+  input  logic        merge_saturated,
+  input  logic        smooth_saturated,
   output logic        start,
   output logic [6:0]  lateral_steps,
   output logic [3:0]  words_per_pixel,
@@ -70,6 +72,8 @@
   logic       take;
   logic       launch;
   logic       done_set;
+  logic       merge_sat;
+  logic       smooth_sat;
 
   // engine status is cleared by the engine reset alone, so that BUSY stays 1 through a cfg_rst_n of a running level
   sync_2ff u_busy_sync (
@@ -135,13 +139,18 @@
       coarse_enable_reg <= 1'b0;
       coarse_shift_reg <= '0;
       done <= 1'b0;
+      merge_sat <= 1'b0;
+      smooth_sat <= 1'b0;
       cfg_ack <= 1'b0;
       cfg_rdata <= '0;
     end else begin
       cfg_ack <= take;
       cfg_rdata <= '0;
+      // the clamp flags have been stable since running fell, at least 190 clk cycles before done_set
       if (done_set) begin
         done <= 1'b1;
+        merge_sat <= merge_saturated;
+        smooth_sat <= smooth_saturated;
       end else if (take && cfg_we && cfg_addr == STATUS && cfg_wdata[1]) begin
         done <= 1'b0;
       end
@@ -160,7 +169,7 @@
       end
       if (take && !cfg_we) begin
         case (cfg_addr)
-          STATUS: cfg_rdata <= {27'd0, errors_sync, done, busy};
+          STATUS: cfg_rdata <= {25'd0, smooth_sat, merge_sat, errors_sync, done, busy};
           CHANNELS: cfg_rdata <= {24'd0, channels_reg};
           HEIGHT: cfg_rdata <= {20'd0, height_reg};
           WIDTH: cfg_rdata <= {20'd0, width_reg};
diff -ru eco_a/rtl/fpn_merge.sv eco_b/rtl/fpn_merge.sv
--- a/rtl/fpn_merge.sv	2026-12-23 01:35:44.840614391 +0000
+++ b/rtl/fpn_merge.sv	2026-12-23 01:35:48.683076556 +0000
@@ -155,6 +155,8 @@
   logic        running;
   logic        level_start;
   logic [2:0]  errors;
+  logic        merge_saturated;
+  logic        smooth_saturated;
   logic [6:0]  lateral_steps;
   logic [3:0]  words_per_pixel;
   logic [11:0] height;
@@ -178,6 +180,8 @@
     .cfg_rst_in_core(cfg_rst_in_core),
     .running        (running),
     .errors         (errors),
+    .merge_saturated (merge_saturated),
+    .smooth_saturated(smooth_saturated),
     .start          (start),
     .lateral_steps  (lateral_steps),
     .words_per_pixel(words_per_pixel),
@@ -486,6 +490,7 @@
   merge_unit u_merge (
     .clk               (merge_clk),
     .rst               (core_rst),
+    .level_start       (level_start),
     .drain_start       (drain_start),
     .drain_half        (drain_half),
     .drain_bank        (drain_bank),
@@ -510,7 +515,8 @@
     .word              (merged_word),
     .out_write         (merged_write),
     .out_byte_write    (merged_byte_write),
-    .out_last          (merged_last)
+    .out_last          (merged_last),
+    .saturated         (merge_saturated)
   );
 
   sram_256x64 u_mbank0 (
@@ -610,6 +616,7 @@
   out_requant u_out_rq (
     .clk               (out_rq_clk),
     .rst               (core_rst),
+    .level_start       (level_start),
     .drain_start       (requant_start),
     .drain_half        (requant_half),
     .drain_last        (requant_last),
@@ -622,7 +629,8 @@
     .psum_read_data    (smooth_psum_read_data),
     .word              (smoothed_word),
     .out_write         (smoothed_write),
-    .out_last          (smoothed_last)
+    .out_last          (smoothed_last),
+    .saturated         (smooth_saturated)
   );
 
   out_egress u_out (
diff -ru eco_a/rtl/merge_unit.sv eco_b/rtl/merge_unit.sv
--- a/rtl/merge_unit.sv	2026-12-23 01:35:44.840759734 +0000
+++ b/rtl/merge_unit.sv	2026-12-23 01:35:45.013790059 +0000
@@ -3,6 +3,7 @@
 (
   input  logic                        clk,
   input  logic                        rst,
+  input  logic                        level_start,
 
   // drain from the sequencer
   input  logic                        drain_start,
@@ -37,7 +38,8 @@
   output logic [63:0]                 word,
   output logic                        out_write,
   output logic [7:0]                  out_byte_write,
-  output logic                        out_last
+  output logic                        out_last,
+  output logic                        saturated
 );
 
   localparam int COLUMN_BITS = $clog2(COLUMNS_PER_WORD);
@@ -227,6 +229,7 @@
   // requantization
   logic [LANES-1:0]       result_valid;
   logic [LANES-1:0][7:0]  result;
+  logic [LANES-1:0]       clamped;
   logic [1:0][4:0]        delay_pixel;
   logic [1:0]             delay_valid;
 
@@ -241,7 +244,8 @@
       .round       (round[l]),
       .limit_mask  (limit_mask[l]),
       .valid_out   (result_valid[l]),
-      .result      (result[l])
+      .result      (result[l]),
+      .clamped     (clamped[l])
     );
   end
 
@@ -281,6 +285,15 @@
     end
   end
 
+  // sticky clamp flag of the level, cleared at its start alone so that it outlives a reset of clk
+  always_ff @(posedge clk) begin
+    if (level_start) begin
+      saturated <= 1'b0;
+    end else if (in_image && |(result_valid & clamped)) begin
+      saturated <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_write <= '0;
diff -ru eco_a/rtl/out_requant.sv eco_b/rtl/out_requant.sv
--- a/rtl/out_requant.sv	2026-12-23 01:35:44.840853961 +0000
+++ b/rtl/out_requant.sv	2026-12-23 01:35:45.015338192 +0000
@@ -3,6 +3,7 @@
 (
   input  logic                         clk,
   input  logic                         rst,
+  input  logic                         level_start,
 
   // drain from the sequencer
   input  logic                         drain_start,
@@ -23,7 +24,8 @@
   // output
   output logic [63:0]                  word,
   output logic                         out_write,
-  output logic                         out_last
+  output logic                         out_last,
+  output logic                         saturated
 );
 
   localparam int COLUMN_BITS = $clog2(COLUMNS_PER_WORD);
@@ -131,6 +133,7 @@
   // requantization
   logic [LANES-1:0]      result_valid;
   logic [LANES-1:0][7:0] result;
+  logic [LANES-1:0]      clamped;
   logic [1:0][5:0]       delay_pixel;
   logic [1:0]            delay_valid;
 
@@ -145,7 +148,8 @@
       .round       (round[l]),
       .limit_mask  (limit_mask[l]),
       .valid_out   (result_valid[l]),
-      .result      (result[l])
+      .result      (result[l]),
+      .clamped     (clamped[l])
     );
   end
 
@@ -187,6 +191,15 @@
     end
   end
 
+  // sticky clamp flag of the level, cleared at its start alone so that it outlives a reset of clk
+  always_ff @(posedge clk) begin
+    if (level_start) begin
+      saturated <= 1'b0;
+    end else if (in_image && |(result_valid & clamped)) begin
+      saturated <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       out_write <= 1'b0;
diff -ru eco_a/rtl/requant_lane.sv eco_b/rtl/requant_lane.sv
--- a/rtl/requant_lane.sv	2026-12-23 01:35:44.840946715 +0000
+++ b/rtl/requant_lane.sv	2026-12-23 01:35:45.011612676 +0000
@@ -8,7 +8,8 @@
   input  logic [30:0]      round,
   input  logic [47:0]      limit_mask,
   output logic             valid_out,
-  output logic [7:0]       result
+  output logic [7:0]       result,
+  output logic             clamped
 );
 
   logic               product_valid;
@@ -76,6 +77,7 @@
   assign above = !scaled[47] && |(scaled & limit_mask);
   assign below = scaled[47] && !(&(scaled | ~limit_mask));
   assign valid_out = scaled_valid;
+  assign clamped = above || below;
 
   always_comb begin
     if (above) begin
