Grade P0, execute units: the four vector lanes and the scalar unit are pipelines without state of
their own, whose results are written only for an instruction. Each gets a clock gate of the kind A0
uses, open while an instruction is in cycles 7 to 10, whose registers they load.

Expected saving: the units' 1,698 registers take 2.86 mW in B0's core sign-off power and are clocked
every cycle; an instruction is in cycles 7 to 10 in 84% of the workload's cycles, so about 0.47 mW of
the cells' power, and the clock buffers behind the gates besides.

diff -ruN a/rtl/core/fsc_core.sv b/rtl/core/fsc_core.sv
--- a/rtl/core/fsc_core.sv
+++ b/rtl/core/fsc_core.sv
@@ -439,13 +439,37 @@
   );
 
   // execute
+  // The lanes and the scalar unit are pipelines without state of their own, whose results are
+  // written only for an instruction; their clocks run only while one is inside them.
+  logic       execute_active;
+  logic [3:0] lane_clk;
+  logic       scalar_clk;
+
+  for (genvar l = 0; l < 4; l++) begin : g_lane_gate
+    fsc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (execute_active),
+      .reset       (reset),
+      .test_enable (scan_en),
+      .gated_clk   (lane_clk[l])
+    );
+  end
+
+  fsc_clock_gate u_scalar_gate (
+    .clk         (clk),
+    .enable      (execute_active),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (scalar_clk)
+  );
+
   logic [3:0][15:0] lane_result;
   logic [15:0]      scalar_result;
   logic             scalar_overflow;
   logic [3:0]       lane_overflow;
 
   fsc_vector_lane u_lane0 (
-    .clk    (clk),
+    .clk    (lane_clk[0]),
     .vop    (execute_vop_q),
     .a      (execute_a_q[0]),
     .b      (execute_b_q[0]),
@@ -455,7 +479,7 @@
   );
 
   fsc_vector_lane u_lane1 (
-    .clk    (clk),
+    .clk    (lane_clk[1]),
     .vop    (execute_vop_q),
     .a      (execute_a_q[1]),
     .b      (execute_b_q[1]),
@@ -465,7 +489,7 @@
   );
 
   fsc_vector_lane u_lane2 (
-    .clk    (clk),
+    .clk    (lane_clk[2]),
     .vop    (execute_vop_q),
     .a      (execute_a_q[2]),
     .b      (execute_b_q[2]),
@@ -475,7 +499,7 @@
   );
 
   fsc_vector_lane u_lane3 (
-    .clk    (clk),
+    .clk    (lane_clk[3]),
     .vop    (execute_vop_q),
     .a      (execute_a_q[3]),
     .b      (execute_b_q[3]),
@@ -485,7 +509,7 @@
   );
 
   fsc_scalar_unit u_scalar (
-    .clk    (clk),
+    .clk    (scalar_clk),
     .sop    (execute_sop_q),
     .rnd    (execute_round_q),
     .a      (execute_scalar_a_q),
@@ -540,7 +564,8 @@
     .bank_write_mask    (bank_write_mask),
     .vector_valid_q     (vector_valid_q),
     .scalar_valid_q     (scalar_valid_q),
-    .overflow_set       (overflow_set)
+    .overflow_set       (overflow_set),
+    .execute_active     (execute_active)
   );
 
   // dispatch
diff -ruN a/rtl/core/fsc_writeback.sv b/rtl/core/fsc_writeback.sv
--- a/rtl/core/fsc_writeback.sv
+++ b/rtl/core/fsc_writeback.sv
@@ -33,7 +33,8 @@
 
   output logic             vector_valid_q,
   output logic             scalar_valid_q,
-  output logic             overflow_set
+  output logic             overflow_set,
+  output logic             execute_active
 );
 
   // write fields travel with the instruction from cycle 3 to cycles 11 and 12
@@ -85,6 +86,11 @@
   assign vector_valid_q = vector_valid_pipe_q[VECTOR_STAGES - 1];
   assign scalar_valid_q = scalar_valid_pipe_q[SCALAR_STAGES - 1];
 
+  // An instruction holds the execute registers in cycle 7 and passes the execute units' registers
+  // at the ends of cycles 7 to 10, so the units need a clock edge only while one is in cycles 7
+  // to 10.
+  assign execute_active = |vector_valid_pipe_q[6:3];
+
   // an overflow counts only where its result is written: the write fields are
   // already cleared for a write that the window drops
   assign overflow_set = |(lane_overflow & vector_stage.mask & {4{vector_stage.write}})
