diff -ruN a/rtl/top/fsc_register_map.sv b/rtl/top/fsc_register_map.sv
--- a/rtl/top/fsc_register_map.sv
+++ b/rtl/top/fsc_register_map.sv
@@ -13,6 +13,7 @@
   input  logic            fragment_activity,
   input  logic            load_activity,
   input  logic            return_overrun,
+  input  logic [7:0]      revision,
   input  logic [7:0][15:0] status,
   input  logic [7:0]      issue,
   output logic [3:0]      window,
@@ -23,7 +24,7 @@
 
   // matches the core's default thread count
   localparam logic [7:0] THREADS = 8'd32;
-  localparam logic [31:0] ID = {16'hCF5C, 8'h00, THREADS};
+  localparam logic [15:0] ID_CODE = 16'hCF5C;
 
   localparam logic [9:0] ADDRESS_ID          = 10'h000;
   localparam logic [9:0] ADDRESS_WINDOW      = 10'h001;
@@ -192,7 +193,7 @@
       read_data = snap_issue_q[core];
     end else begin
       case (address)
-        ADDRESS_ID:          read_data = ID;
+        ADDRESS_ID:          read_data = {ID_CODE, revision, THREADS};
         ADDRESS_WINDOW:      read_data = {28'd0, window};
         ADDRESS_STEER:       read_data = {8'd0, steer};
         ADDRESS_CLUSTER:     read_data = {29'd0, load_pending, dropped_q, busy};
diff -ruN a/rtl/top/fsc_revision.sv b/rtl/top/fsc_revision.sv
--- a/rtl/top/fsc_revision.sv
+++ b/rtl/top/fsc_revision.sv
@@ -0,0 +1,31 @@
+module fsc_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  logic [7:0] high;
+  logic [7:0] low;
+
+  // each bit has a tie-high and a tie-low cell side by side, both kept through synthesis, so that
+  // a change on one metal layer can join the bit to the other cell
+  TIEHIx1_ASAP7_75t_R u_high0 (.H(high[0]));
+  TIELOx1_ASAP7_75t_R u_low0 (.L(low[0]));
+  TIEHIx1_ASAP7_75t_R u_high1 (.H(high[1]));
+  TIELOx1_ASAP7_75t_R u_low1 (.L(low[1]));
+  TIEHIx1_ASAP7_75t_R u_high2 (.H(high[2]));
+  TIELOx1_ASAP7_75t_R u_low2 (.L(low[2]));
+  TIEHIx1_ASAP7_75t_R u_high3 (.H(high[3]));
+  TIELOx1_ASAP7_75t_R u_low3 (.L(low[3]));
+  TIEHIx1_ASAP7_75t_R u_high4 (.H(high[4]));
+  TIELOx1_ASAP7_75t_R u_low4 (.L(low[4]));
+  TIEHIx1_ASAP7_75t_R u_high5 (.H(high[5]));
+  TIELOx1_ASAP7_75t_R u_low5 (.L(low[5]));
+  TIEHIx1_ASAP7_75t_R u_high6 (.H(high[6]));
+  TIELOx1_ASAP7_75t_R u_low6 (.L(low[6]));
+  TIEHIx1_ASAP7_75t_R u_high7 (.H(high[7]));
+  TIELOx1_ASAP7_75t_R u_low7 (.L(low[7]));
+
+  assign revision = (high & VALUE) | (low & ~VALUE);
+
+endmodule
diff -ruN a/rtl/top/fsc_top.sv b/rtl/top/fsc_top.sv
--- a/rtl/top/fsc_top.sv
+++ b/rtl/top/fsc_top.sv
@@ -103,6 +103,7 @@
   logic             fragment_activity;
   logic             load_activity;
   logic             return_overrun;
+  logic [7:0]       revision;
   logic [23:0]      steer;
 
   // scan chains are stitched in the layout
@@ -735,6 +736,13 @@
     .response_error (apb_response_error)
   );
 
+  // metal revision
+  fsc_revision #(
+    .VALUE (8'h00)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // register map
   fsc_register_map u_registers (
     .clk               (clk),
@@ -748,6 +756,7 @@
     .fragment_activity (fragment_activity),
     .load_activity     (load_activity | load_row[0]),
     .return_overrun    (return_overrun),
+    .revision          (revision),
     .status            (status_row[0]),
     .issue             (issue_row[0]),
     .window            (window_row[0]),
