diff -ruN a/rtl/arith/fsc_scalar_unit.sv b/rtl/arith/fsc_scalar_unit.sv
--- a/rtl/arith/fsc_scalar_unit.sv
+++ b/rtl/arith/fsc_scalar_unit.sv
@@ -75,8 +75,7 @@
   assign f2i_saturate = exponent >= 5'd30 && !nan;
   assign f2i_zero = zero | nan;
 
-  // a finite input of 32768 or more in magnitude, other than exactly -32768. the bit is carried to
-  // the final stage and kept there for a metal revision.
+  // a finite input of 32768 or more in magnitude, other than exactly -32768
   logic f2i_finite_clip;
 
   assign f2i_finite_clip = sop == SOP_F2I && exponent == 5'd30 && !(sign && fraction == 10'd0);
@@ -560,7 +559,7 @@
 
   // final select
   always_ff @(posedge clk) begin
-    result_overflow <= (source_q3[SOURCE_MAD] & mad_overflowed) | (source_q3[SOURCE_FIXED] & fixed_overflow_q3);
+    result_overflow <= (source_q3[SOURCE_MAD] & mad_overflowed) | (source_q3[SOURCE_FIXED] & fixed_overflow_q3) | f2i_finite_clip_q3;
     result <= ({16{source_q3[SOURCE_MAD]}} & mad_result) | ({16{source_q3[SOURCE_F2I]}} & f2i_result) | ({16{source_q3[SOURCE_TABLE]}} & table_result_q3) | ({16{source_q3[SOURCE_LG2]}} & lg2_result) | ({16{source_q3[SOURCE_FIXED]}} & fixed_value_q3);
   end
 
diff -ruN a/rtl/top/fsc_register_map.sv b/rtl/top/fsc_register_map.sv
--- a/rtl/top/fsc_register_map.sv
+++ b/rtl/top/fsc_register_map.sv
@@ -41,6 +41,7 @@
   logic        load_pending;
   logic        dropped_q;
   logic        overrun_q;
+  logic        overrun_sticky_q;
   logic        overrun_clear;
   logic        overrun_clear_kept;
   logic        reset_kept;
@@ -133,9 +134,8 @@
     end
   end
 
-  // The clear of CLUSTER bit 3 and the reset each drive a kept buffer with no load, and CLUSTER bit 3
-  // reads a kept tie-low cell, so that a metal change finds these nets when it builds a sticky bit
-  // from spare cells.
+  // The clear of CLUSTER bit 3 and the reset each drive a kept buffer, and the tie-low cell that
+  // CLUSTER bit 3 read before the overrun bit stays in place.
   assign overrun_clear = write_access & (address == ADDRESS_CLUSTER) & write_data[3];
 
   BUFx2_ASAP7_75t_R u_overrun_clear (
@@ -152,8 +152,7 @@
     .L (overrun_read)
   );
 
-  // the return buffer lies about 100 um away, so its overrun pulse is registered here and kept for
-  // a metal revision
+  // the return buffer lies about 100 um away, so its overrun pulse is registered here
   always_ff @(posedge clk) begin
     if (reset) begin
       overrun_q <= 1'b0;
@@ -162,6 +161,17 @@
     end
   end
 
+  // return overrun, held until a write of one clears it, and set again by an overrun in that cycle
+  always_ff @(posedge clk) begin
+    if (reset_kept) begin
+      overrun_sticky_q <= 1'b0;
+    end else if (overrun_q) begin
+      overrun_sticky_q <= 1'b1;
+    end else if (overrun_clear_kept) begin
+      overrun_sticky_q <= 1'b0;
+    end
+  end
+
   // status clear pulses
   always_ff @(posedge clk) begin
     if (write_access && status_page) begin
@@ -219,7 +229,7 @@
         ADDRESS_ID:          read_data = {ID_CODE, revision, THREADS};
         ADDRESS_WINDOW:      read_data = {28'd0, window};
         ADDRESS_STEER:       read_data = {8'd0, steer};
-        ADDRESS_CLUSTER:     read_data = {28'd0, overrun_read, load_pending, dropped_q, busy};
+        ADDRESS_CLUSTER:     read_data = {28'd0, overrun_sticky_q, load_pending, dropped_q, busy};
         ADDRESS_SNAP_CYCLES: read_data = snap_cycles_q;
         default:             read_data = 32'd0;
       endcase
diff -ruN a/rtl/top/fsc_top.sv b/rtl/top/fsc_top.sv
--- a/rtl/top/fsc_top.sv
+++ b/rtl/top/fsc_top.sv
@@ -738,7 +738,7 @@
 
   // metal revision
   fsc_revision #(
-    .VALUE (8'h00)
+    .VALUE (8'h01)
   ) u_revision (
     .revision (revision)
   );
