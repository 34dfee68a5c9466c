diff -ruN a/rtl/brm_csr_ahb.sv b/rtl/brm_csr_ahb.sv
--- a/rtl/brm_csr_ahb.sv	2026-12-23 09:15:23.951245192 +0000
+++ b/rtl/brm_csr_ahb.sv	2026-12-23 09:15:53.565237271 +0000
@@ -57,6 +57,8 @@
   logic         running;
   logic         reset_start;
   logic         address_hold;
+  logic [1:0]   select_history;
+  logic         reset_stale;
   logic         data_valid;
   logic         data_write;
   logic         data_map;
@@ -106,11 +108,20 @@
   assign reset_start = running & ~hrst_n;
   assign address_hold = ~ahb_hready;
 
+  // A master starts a transfer at most two edges before the synchronized reset ends. A data phase that waits in
+  // reset with no transfer selected at either of the last two edges is a power-up state, and is dropped, since it
+  // would hold hready low through the reset.
+  always_ff @(posedge hclk) begin
+    select_history <= {select_history[0], ahb_hsel & ahb_nonidle};
+  end
+
+  assign reset_stale = ~hrst_n & ~|select_history;
+
   // Hold only on a low hready, so that the first edge after power-up loads the idle bus even while hready, which
   // follows hreadyout, is still unknown.
   always_ff @(posedge hclk) begin
     if (address_hold) begin
-      data_valid <= data_valid & ~reset_start;
+      data_valid <= data_valid & ~reset_start & ~reset_stale;
     end else begin
       data_valid <= ahb_hsel & ahb_nonidle & ~reset_start;
       data_write <= ahb_hwrite;
diff -ruN a/rtl/brm_csr_core.sv b/rtl/brm_csr_core.sv
--- a/rtl/brm_csr_core.sv	2026-12-23 09:15:23.951374064 +0000
+++ b/rtl/brm_csr_core.sv	2026-12-23 09:15:53.565044089 +0000
@@ -54,6 +54,7 @@
   logic              trailer_seen;
   logic [5:0]        trailer_seen_flags;
   logic [6:0][15:0]  counts;
+  logic [5:0]        flag_seen;           // since the last snapshot
 
   logic              snapshot_ack_sync;
   logic              snapshot_pending;
@@ -93,7 +94,9 @@
     .q   (config_req_sync)
   );
 
-  assign config_capture = config_req_sync & ~config_ack;
+  // A request still high from before a core reset is acknowledged without effect, so that the core keeps its
+  // defaults until the session opens and the set is sent again.
+  assign config_capture = session_ack & config_req_sync & ~config_ack;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -214,8 +217,8 @@
     end
   end
 
-  // The held snapshot has no reset. After a core reset the first snapshot has nothing to compare with and sets
-  // no increase bit.
+  // The held snapshot has no reset. A flag is marked from the trailers themselves, so that it is still reported
+  // once its counter has saturated. After a core reset the first snapshot sets no increase bit.
   for (genvar count = 0; count < 7; count++) begin : g_snapshot
     always_ff @(posedge clk) begin
       if (snapshot_load) begin
@@ -226,8 +229,16 @@
 
   for (genvar flag = 0; flag < 6; flag++) begin : g_increase
     always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        flag_seen[flag] <= 1'b0;
+      end else begin
+        flag_seen[flag] <= (flag_seen[flag] & ~snapshot_load) | (trailer_seen & trailer_seen_flags[flag]);
+      end
+    end
+
+    always_ff @(posedge clk) begin
       if (snapshot_load) begin
-        snapshot_increase[flag] <= snapshot_held & (counts[flag] > snapshot_counts[16*flag +: 16]);
+        snapshot_increase[flag] <= snapshot_held & flag_seen[flag];
       end
     end
   end
