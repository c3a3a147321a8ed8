diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -72,6 +72,7 @@
   logic       take;
   logic       launch;
   logic       done_set;
+  logic       port_ready;
   logic       merge_sat;
   logic       smooth_sat;
 
@@ -93,10 +94,16 @@
   end
 
   // BUSY falls in the cycle in which DONE is set
-  assign busy = request || busy_last;
-  assign take = cfg_req && !cfg_ack;
+  assign busy = request || busy_sync || busy_last;
   assign launch = take && cfg_we && cfg_addr == CTRL && cfg_wdata[0] && !busy;
-  assign done_set = busy_last && !busy_sync;
+
+  // the port opens an edge after the release of cfg_rst_n, so that BUSY already shows a START
+  // that the engine took around the reset, even when the busy synchronizer resolves a cycle late
+  assign take = cfg_req && !cfg_ack && port_ready;
+
+  // DONE and the flags never load under rst_n, because the busy synchronizer and busy_last may
+  // take its assertion at different edges
+  assign done_set = busy_last && !busy_sync && !core_rst_in_cfg;
 
   always_ff @(posedge cfg_clk) begin
     if (core_rst_in_cfg) begin
@@ -141,9 +148,11 @@
       done <= 1'b0;
       merge_sat <= 1'b0;
       smooth_sat <= 1'b0;
+      port_ready <= 1'b0;
       cfg_ack <= 1'b0;
       cfg_rdata <= '0;
     end else begin
+      port_ready <= 1'b1;
       cfg_ack <= take;
       cfg_rdata <= '0;
       // the clamp flags have been stable since running fell, at least 190 clk cycles before done_set
diff -ru a/rtl/fpn_merge.sv b/rtl/fpn_merge.sv
--- a/rtl/fpn_merge.sv
+++ b/rtl/fpn_merge.sv
@@ -44,6 +44,8 @@
   // resets, each released in both domains
   logic core_rst;
   logic cfg_rst;
+  logic core_rst_sync;
+  logic cfg_rst_sync;
   logic core_rst_in_cfg;
   logic cfg_rst_in_core;
 
@@ -51,30 +53,50 @@
     .clk      (clk),
     .rst_n_in (rst_n),
     .test_mode(test_mode),
-    .rst_out  (core_rst)
+    .rst_out  (core_rst),
+    .rst_sync_out(core_rst_sync)
   );
 
   reset_sync u_rst_cfg (
     .clk      (cfg_clk),
     .rst_n_in (cfg_rst_n),
     .test_mode(test_mode),
-    .rst_out  (cfg_rst)
+    .rst_out  (cfg_rst),
+    .rst_sync_out(cfg_rst_sync)
   );
 
   reset_sync u_rst_core_in_cfg (
     .clk      (cfg_clk),
     .rst_n_in (rst_n),
     .test_mode(test_mode),
-    .rst_out  (core_rst_in_cfg)
+    .rst_out  (core_rst_in_cfg),
+    .rst_sync_out()
   );
 
   reset_sync u_rst_cfg_in_core (
     .clk      (clk),
     .rst_n_in (cfg_rst_n),
     .test_mode(test_mode),
-    .rst_out  (cfg_rst_in_core)
+    .rst_out  (cfg_rst_in_core),
+    .rst_sync_out()
   );
 
+  // port flops
+  logic feat_tready_reg;
+  logic skip_tready_reg;
+  logic wgt_tready_reg;
+  logic out_tvalid_reg;
+  logic cfg_ack_reg;
+
+  // the port flops take a reset only at the next edge, so the ports are gated by the synchronized
+  // resets, which assert at the fall of the pin. The gates take the synchronizers' outputs before
+  // the test bypass, whose mux synthesis may build with a term from the pin.
+  assign feat_tready = feat_tready_reg && !core_rst_sync;
+  assign skip_tready = skip_tready_reg && !core_rst_sync;
+  assign wgt_tready = wgt_tready_reg && !core_rst_sync;
+  assign out_tvalid = out_tvalid_reg && !core_rst_sync;
+  assign cfg_ack = cfg_ack_reg && !cfg_rst_sync;
+
   // root clock gates
   logic [8:0] gate_enable;
   logic       feat_in_clk;
@@ -173,7 +195,7 @@
     .cfg_we         (cfg_we),
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
-    .cfg_ack        (cfg_ack),
+    .cfg_ack        (cfg_ack_reg),
     .cfg_rdata      (cfg_rdata),
     .clk            (clk),
     .core_rst       (core_rst),
@@ -215,7 +237,7 @@
     .framing_error  (errors[0]),
     .feat_tdata     (feat_tdata),
     .feat_tvalid    (feat_tvalid),
-    .feat_tready    (feat_tready),
+    .feat_tready    (feat_tready_reg),
     .feat_tlast     (feat_tlast),
     .input_write    (feat_write),
     .input_address  (feat_address),
@@ -258,7 +280,7 @@
     .framing_error  (errors[1]),
     .skip_tdata     (skip_tdata),
     .skip_tvalid    (skip_tvalid),
-    .skip_tready    (skip_tready),
+    .skip_tready    (skip_tready_reg),
     .skip_tlast     (skip_tlast),
     .buffer_write   (skip_write),
     .buffer_address (skip_write_address),
@@ -304,7 +326,7 @@
     .framing_error(errors[2]),
     .wgt_tdata    (wgt_tdata),
     .wgt_tvalid   (wgt_tvalid),
-    .wgt_tready   (wgt_tready),
+    .wgt_tready   (wgt_tready_reg),
     .wgt_tlast    (wgt_tlast),
     .write        (weight_write),
     .target       (weight_target),
@@ -648,7 +670,7 @@
     .room            (out_room),
     .idle            (out_idle),
     .out_tdata       (out_tdata),
-    .out_tvalid      (out_tvalid),
+    .out_tvalid      (out_tvalid_reg),
     .out_tready      (out_tready),
     .out_tlast       (out_tlast),
     .out_tdest       (out_tdest)
diff -ru a/rtl/merge_unit.sv b/rtl/merge_unit.sv
--- a/rtl/merge_unit.sv
+++ b/rtl/merge_unit.sv
@@ -320,10 +320,28 @@
   // a word is written eight cycles after the read of its last pixel
   write_follows_read: assert property (@(posedge clk) disable iff (rst)
     out_write |-> $past(psum_read, 7) && $past(psum_read_address[COLUMN_BITS-1:0], 7) == '1);
+
+  // a reset inside the look-back window cancels the write, so the bounds are checked only without one
   read_within_bound: assert property (@(posedge clk) disable iff (rst)
-    $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '1, 7) |-> out_write);
-  first_within_bound: assert property (@(posedge clk) disable iff (rst)
-    $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '0, 6 + COLUMNS_PER_WORD) |-> out_write);
+    $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '1, 7)
+      && {rst, $past(rst, 1), $past(rst, 2), $past(rst, 3), $past(rst, 4), $past(rst, 5), $past(rst, 6), $past(rst, 7)} == '0
+      |-> out_write);
+
+  // the first pixel of a word is read 6 + COLUMNS_PER_WORD cycles before the write
+  if (COLUMNS_PER_WORD == 2) begin : g_first_bound
+    first_within_bound: assert property (@(posedge clk) disable iff (rst)
+      $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '0, 8)
+        && {rst, $past(rst, 1), $past(rst, 2), $past(rst, 3), $past(rst, 4), $past(rst, 5), $past(rst, 6), $past(rst, 7),
+            $past(rst, 8)} == '0
+        |-> out_write);
+  end else begin : g_first_bound
+    first_within_bound: assert property (@(posedge clk) disable iff (rst)
+      $past(psum_read && psum_read_address[COLUMN_BITS-1:0] == '0, 10)
+        && {rst, $past(rst, 1), $past(rst, 2), $past(rst, 3), $past(rst, 4), $past(rst, 5), $past(rst, 6), $past(rst, 7),
+            $past(rst, 8), $past(rst, 9), $past(rst, 10)} == '0
+        |-> out_write);
+  end
+
   read_before_use: assert property (@(posedge clk) disable iff (rst)
     access_valid[0] |-> $past(psum_read));
   skip_before_use: assert property (@(posedge clk) disable iff (rst)
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_out
+  output logic rst_out,
+  output logic rst_sync_out
 );
 
   logic stage1;
@@ -21,4 +22,8 @@
   // test mode hands the pin straight to the control registers
   assign rst_out = test_mode ? !rst_n_in : !stage2;
 
+  // the synchronized reset without the bypass, for gates that must not see the pin past the
+  // synchronizer
+  assign rst_sync_out = !stage2;
+
 endmodule
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -77,7 +77,7 @@
   logic [11:0]       row0;
   logic [7:0]        row0_strip;
   logic              row0_left_edge;
-  logic signed [12:0] row0_limit;
+  logic signed [13:0] row0_limit;
   logic              row0_coarse_half;
   logic              row0_last;
   logic              row0_free;
@@ -98,7 +98,8 @@
 
   assign row0_last = row0 == height - 12'd1;
   assign row0_free = coarse_enable && (row0[0] || row0_last);
-  assign row0_column_limit = row0_limit < 0 ? 6'd0 : row0_limit > 13'sd40 ? 6'd40 : 6'(row0_limit);
+  // the bound runs from WIDTH + 2 = 4097 down to 3 - 30 * 255, so it takes 14 bits
+  assign row0_column_limit = row0_limit < 0 ? 6'd0 : row0_limit > 14'sd40 ? 6'd40 : 6'(row0_limit);
 
   // step slot position
   logic                 finishing;
@@ -197,7 +198,7 @@
         row0 <= '0;
         row0_strip <= '0;
         row0_left_edge <= 1'b1;
-        row0_limit <= 13'(width) + 13'sd2;
+        row0_limit <= 14'(width) + 14'sd2;
         row1_active <= 1'b0;
         row2_active <= 1'b0;
       end
@@ -239,7 +240,7 @@
             row0 <= '0;
             row0_strip <= row0_strip + 8'd1;
             row0_left_edge <= 1'b0;
-            row0_limit <= row0_limit - 13'sd30;
+            row0_limit <= row0_limit - 14'sd30;
             if (row0_strip == strips - 8'd1) begin
               row0_active <= 1'b0;
             end
diff -ru a/rtl/smooth_array.sv b/rtl/smooth_array.sv
--- a/rtl/smooth_array.sv
+++ b/rtl/smooth_array.sv
@@ -350,8 +350,12 @@
   // the write address is the read tag five registers later
   write_follows_read: assert property (@(posedge clk) disable iff (rst)
     psum_write |-> $past(read_valid, 5) && psum_write_address == $past(read_tag, 5));
+
+  // a reset inside the look-back window cancels the write, so the bound is checked only without one
   write_within_bound: assert property (@(posedge clk) disable iff (rst)
-    $past(read_valid, 5) |-> psum_write);
+    $past(read_valid, 5) && {rst, $past(rst, 1), $past(rst, 2), $past(rst, 3), $past(rst, 4), $past(rst, 5)} == '0
+      |-> psum_write);
+
   read_before_use: assert property (@(posedge clk) disable iff (rst)
     tree_valid[0] && !tree_first[0][0] |-> $past(psum_read));
 
