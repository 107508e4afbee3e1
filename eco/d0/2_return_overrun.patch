diff -ruN a/rtl/top/fsc_register_map.sv b/rtl/top/fsc_register_map.sv
--- a/rtl/top/fsc_register_map.sv
+++ b/rtl/top/fsc_register_map.sv
@@ -12,6 +12,7 @@
   output logic [31:0]     read_data,
   input  logic            fragment_activity,
   input  logic            load_activity,
+  input  logic            return_overrun,
   input  logic [7:0][15:0] status,
   input  logic [7:0]      issue,
   output logic [3:0]      window,
@@ -38,6 +39,7 @@
   logic        busy;
   logic        load_pending;
   logic        dropped_q;
+  logic        overrun_q;
   logic [3:0]  busy_idle_q;
   logic [3:0]  load_idle_q;
   logic        window_write;
@@ -126,6 +128,16 @@
     end
   end
 
+  // the return buffer lies about 100 um away, so its overrun pulse is registered here and kept for
+  // a metal revision
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overrun_q <= 1'b0;
+    end else begin
+      overrun_q <= return_overrun;
+    end
+  end
+
   // status clear pulses
   always_ff @(posedge clk) begin
     if (write_access && status_page) begin
diff -ruN a/rtl/top/fsc_return_buffer.sv b/rtl/top/fsc_return_buffer.sv
--- a/rtl/top/fsc_return_buffer.sv
+++ b/rtl/top/fsc_return_buffer.sv
@@ -7,18 +7,22 @@
   output logic        pin_credit,
   output logic [7:0]  out_mask,
   output logic [71:0] out_data,
-  input  logic        out_ready
+  input  logic        out_ready,
+  output logic        overrun
 );
 
   logic        capture_valid_q;
   logic [71:0] capture_data_q;
   logic [71:0] entry_q [16];
+  logic [15:0] entry_load;
   logic [15:0] entry_clk;
   logic [4:0]  write_pointer_q;
   logic [4:0]  read_pointer_q;
   logic [4:0]  owed_q;
   logic [3:0]  hold_q;
   logic        empty;
+  logic        full;
+  logic        store;
   logic        pop;
   logic        give;
 
@@ -32,11 +36,19 @@
     end
   end
 
+  // a return that finds every entry taken is dropped, so it opens no gate and moves no pointer.
+  // only a sender beyond its credits can cause it.
+  assign full    = write_pointer_q == {~read_pointer_q[4], read_pointer_q[3:0]};
+  assign store   = capture_valid_q & ~full;
+  assign overrun = capture_valid_q & full;
+
   // entries
   for (genvar i = 0; i < 16; i++) begin : g_entry
+    assign entry_load[i] = store & (write_pointer_q[3:0] == 4'(i));
+
     fsc_clock_gate u_gate (
       .clk         (clk),
-      .enable      (capture_valid_q & (write_pointer_q[3:0] == 4'(i))),
+      .enable      (entry_load[i]),
       .reset       (reset),
       .test_enable (scan_en),
       .gated_clk   (entry_clk[i])
@@ -59,7 +71,7 @@
       write_pointer_q <= 5'd0;
       read_pointer_q  <= 5'd0;
     end else begin
-      write_pointer_q <= write_pointer_q + 5'(capture_valid_q);
+      write_pointer_q <= write_pointer_q + 5'(store);
       read_pointer_q  <= read_pointer_q + 5'(pop);
     end
   end
@@ -95,8 +107,10 @@
     end
   end
 
-  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
-    !(capture_valid_q && write_pointer_q == {~read_pointer_q[4], read_pointer_q[3:0]}));
+  drop_opens_no_gate: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
+    overrun |-> entry_load == 16'd0);
+  drop_keeps_pointer: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
+    overrun |=> write_pointer_q == $past(write_pointer_q));
   credit_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) owed_q <= 5'd16);
   credit_balance: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
     owed_q + (write_pointer_q - read_pointer_q) <= 5'd16);
diff -ruN a/rtl/top/fsc_south_strip.sv b/rtl/top/fsc_south_strip.sv
--- a/rtl/top/fsc_south_strip.sv
+++ b/rtl/top/fsc_south_strip.sv
@@ -38,7 +38,8 @@
   output logic         spine_color_ready,
 
   output logic         fragment_activity,
-  output logic         load_activity
+  output logic         load_activity,
+  output logic         return_overrun
 );
 
   logic         disp_beat_valid;
@@ -137,7 +138,8 @@
     .pin_credit (texret_credit),
     .out_mask   (spine_texret_mask),
     .out_data   (spine_texret_data),
-    .out_ready  (spine_texret_ready)
+    .out_ready  (spine_texret_ready),
+    .overrun    (return_overrun)
   );
 
   // last merge stages; the pin ready only steers the output registers, since a
diff -ruN a/rtl/top/fsc_top.sv b/rtl/top/fsc_top.sv
--- a/rtl/top/fsc_top.sv
+++ b/rtl/top/fsc_top.sv
@@ -102,6 +102,7 @@
   logic [31:0]      register_read_data;
   logic             fragment_activity;
   logic             load_activity;
+  logic             return_overrun;
   logic [23:0]      steer;
 
   // scan chains are stitched in the layout
@@ -167,7 +168,8 @@
     .spine_color_data   (color_bus[0]),
     .spine_color_ready  (color_ready_row[0]),
     .fragment_activity  (fragment_activity),
-    .load_activity      (load_activity)
+    .load_activity      (load_activity),
+    .return_overrun     (return_overrun)
   );
 
   // row 0
@@ -745,6 +747,7 @@
     .read_data         (register_read_data),
     .fragment_activity (fragment_activity),
     .load_activity     (load_activity | load_row[0]),
+    .return_overrun    (return_overrun),
     .status            (status_row[0]),
     .issue             (issue_row[0]),
     .window            (window_row[0]),
