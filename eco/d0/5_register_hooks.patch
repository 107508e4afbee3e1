diff -ruN a/rtl/top/fsc_register_map.sv b/rtl/top/fsc_register_map.sv
--- a/rtl/top/fsc_register_map.sv
+++ b/rtl/top/fsc_register_map.sv
@@ -41,6 +41,10 @@
   logic        load_pending;
   logic        dropped_q;
   logic        overrun_q;
+  logic        overrun_clear;
+  logic        overrun_clear_kept;
+  logic        reset_kept;
+  logic        overrun_read;
   logic [3:0]  busy_idle_q;
   logic [3:0]  load_idle_q;
   logic        window_write;
@@ -129,6 +133,25 @@
     end
   end
 
+  // The clear of CLUSTER bit 3 and the reset each drive a kept buffer with no load, and CLUSTER bit 3
+  // reads a kept tie-low cell, so that a metal change finds these nets when it builds a sticky bit
+  // from spare cells.
+  assign overrun_clear = write_access & (address == ADDRESS_CLUSTER) & write_data[3];
+
+  BUFx2_ASAP7_75t_R u_overrun_clear (
+    .A (overrun_clear),
+    .Y (overrun_clear_kept)
+  );
+
+  BUFx2_ASAP7_75t_R u_reset_kept (
+    .A (reset),
+    .Y (reset_kept)
+  );
+
+  TIELOx1_ASAP7_75t_R u_overrun_read (
+    .L (overrun_read)
+  );
+
   // the return buffer lies about 100 um away, so its overrun pulse is registered here and kept for
   // a metal revision
   always_ff @(posedge clk) begin
@@ -196,7 +219,7 @@
         ADDRESS_ID:          read_data = {ID_CODE, revision, THREADS};
         ADDRESS_WINDOW:      read_data = {28'd0, window};
         ADDRESS_STEER:       read_data = {8'd0, steer};
-        ADDRESS_CLUSTER:     read_data = {29'd0, load_pending, dropped_q, busy};
+        ADDRESS_CLUSTER:     read_data = {28'd0, overrun_read, load_pending, dropped_q, busy};
         ADDRESS_SNAP_CYCLES: read_data = snap_cycles_q;
         default:             read_data = 32'd0;
       endcase
