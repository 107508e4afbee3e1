diff --git a/rtl/arith/fsc_f2i_round.sv b/rtl/arith/fsc_f2i_round.sv
new file mode 100644
index 0000000..e3230da
--- /dev/null
+++ b/rtl/arith/fsc_f2i_round.sv
@@ -0,0 +1,38 @@
+module fsc_f2i_round (
+  input  logic [15:0] value,
+  input  logic        guard,
+  input  logic        round,
+  input  logic        sticky,
+  input  logic        sign,
+  input  logic        rnd,
+  output logic [15:0] rounded
+);
+
+  // rounded = value + (sign ? -up : up). a value with fraction bits is below
+  // 1024 in magnitude, so the step never reaches the saturation limits.
+  logic up;
+
+  assign up = rnd & guard & (round | sticky | value[0]);
+
+  // The step flips each bit whose lower bits all pass it on: ones for an
+  // increment, zeros for a decrement. The AND of the lower bits is formed in
+  // four levels of doubling span. The levels are kept as wires, because
+  // synthesis otherwise folds them into one chain through all sixteen bits,
+  // which the final stage has no time for once it is placed.
+  logic [14:0] pass;
+  (* keep *) logic [15:0] span1;
+  (* keep *) logic [15:0] span2;
+  (* keep *) logic [15:0] span4;
+  (* keep *) logic [15:0] span8;
+  logic [15:0] below;
+
+  assign pass = sign ? ~value[14:0] : value[14:0];
+  assign span1 = {pass, 1'b1};
+  assign span2 = span1 & {span1[14:0], 1'b1};
+  assign span4 = span2 & {span2[13:0], 2'b11};
+  assign span8 = span4 & {span4[11:0], 4'hF};
+  assign below = span8 & {span8[7:0], 8'hFF};
+
+  assign rounded = value ^ ({16{up}} & below);
+
+endmodule
diff --git a/rtl/arith/fsc_scalar_unit.sv b/rtl/arith/fsc_scalar_unit.sv
index 993b5d0..362e551 100644
--- a/rtl/arith/fsc_scalar_unit.sv
+++ b/rtl/arith/fsc_scalar_unit.sv
@@ -127,8 +127,6 @@ module fsc_scalar_unit (
   end
 
   // stage 3: operands of the final stage
-  // the guard, round, sticky, sign and rnd registers have no load in this
-  // revision and are kept for the rounding convert of the next one.
   logic [15:0] final_value;
   (* keep *) logic final_guard;
   (* keep *) logic final_round;
@@ -145,6 +143,21 @@ module fsc_scalar_unit (
     final_rnd <= rnd_q2;
   end
 
+  // final stage: F2I rounding to nearest even, kept as a module of its own so
+  // that the change can be brought into the routed core by itself
+  logic [15:0] f2i_result;
+
+  (* keep_hierarchy *)
+  fsc_f2i_round u_f2i_round (
+    .value(final_value),
+    .guard(final_guard),
+    .round(final_round),
+    .sticky(final_sticky),
+    .sign(final_sign),
+    .rnd(final_rnd),
+    .rounded(f2i_result)
+  );
+
   // stage 1: table index and weight
   // EX2 works on X = floor(a * 1024), so a negative a takes the complement of
   // its magnitude, less one when bits were cut off. an X below -14 * 1024
@@ -536,7 +549,7 @@ module fsc_scalar_unit (
   // final select
   always_ff @(posedge clk) begin
     result_overflow <= (source_q3[SOURCE_MAD] & mad_overflowed) | (source_q3[SOURCE_FIXED] & fixed_overflow_q3);
-    result <= ({16{source_q3[SOURCE_MAD]}} & mad_result) | ({16{source_q3[SOURCE_F2I]}} & final_value) | ({16{source_q3[SOURCE_TABLE]}} & table_result_q3) | ({16{source_q3[SOURCE_LG2]}} & lg2_result) | ({16{source_q3[SOURCE_FIXED]}} & fixed_value_q3);
+    result <= ({16{source_q3[SOURCE_MAD]}} & mad_result) | ({16{source_q3[SOURCE_F2I]}} & f2i_result) | ({16{source_q3[SOURCE_TABLE]}} & table_result_q3) | ({16{source_q3[SOURCE_LG2]}} & lg2_result) | ({16{source_q3[SOURCE_FIXED]}} & fixed_value_q3);
   end
 
 endmodule
diff --git a/rtl/arith/fsc_vector_lane.sv b/rtl/arith/fsc_vector_lane.sv
index b55b375..d76852f 100644
--- a/rtl/arith/fsc_vector_lane.sv
+++ b/rtl/arith/fsc_vector_lane.sv
@@ -4,12 +4,10 @@ module fsc_vector_lane (
   input  logic [15:0] a,
   input  logic [15:0] b,
   input  logic [15:0] c,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        result_overflow
 );
 
-  // overflow beside the result, kept for the sticky flag of revision B0
-  (* keep *) logic result_overflow;
-
   localparam logic [3:0] VOP_MAD = 4'd1;
   localparam logic [3:0] VOP_MUL = 4'd2;
   localparam logic [3:0] VOP_ADD = 4'd3;
diff --git a/rtl/core/fsc_core.sv b/rtl/core/fsc_core.sv
index b7da5f8..3e771fb 100644
--- a/rtl/core/fsc_core.sv
+++ b/rtl/core/fsc_core.sv
@@ -55,7 +55,7 @@ module fsc_core
   logic         texreq_ready_q;
   logic         color_ready_q;
   logic [3:0]   ctl_window_q;
-  // bit 15 of the clear register is kept for the overflow flag of the next revision
+  // clear pulses on the live fields have no effect
   /* verilator lint_off UNUSEDSIGNAL */
   logic [15:0]  status_clr_q;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -397,6 +397,7 @@ module fsc_core
   logic [3:0][15:0] lane_result;
   logic [15:0]      scalar_result;
   logic             scalar_overflow;
+  logic [3:0]       lane_overflow;
 
   fsc_vector_lane u_lane0 (
     .clk    (clk),
@@ -404,7 +405,8 @@ module fsc_core
     .a      (execute_a_q[0]),
     .b      (execute_b_q[0]),
     .c      (execute_c_q[0]),
-    .result (lane_result[0])
+    .result (lane_result[0]),
+    .result_overflow (lane_overflow[0])
   );
 
   fsc_vector_lane u_lane1 (
@@ -413,7 +415,8 @@ module fsc_core
     .a      (execute_a_q[1]),
     .b      (execute_b_q[1]),
     .c      (execute_c_q[1]),
-    .result (lane_result[1])
+    .result (lane_result[1]),
+    .result_overflow (lane_overflow[1])
   );
 
   fsc_vector_lane u_lane2 (
@@ -422,7 +425,8 @@ module fsc_core
     .a      (execute_a_q[2]),
     .b      (execute_b_q[2]),
     .c      (execute_c_q[2]),
-    .result (lane_result[2])
+    .result (lane_result[2]),
+    .result_overflow (lane_overflow[2])
   );
 
   fsc_vector_lane u_lane3 (
@@ -431,7 +435,8 @@ module fsc_core
     .a      (execute_a_q[3]),
     .b      (execute_b_q[3]),
     .c      (execute_c_q[3]),
-    .result (lane_result[3])
+    .result (lane_result[3]),
+    .result_overflow (lane_overflow[3])
   );
 
   fsc_scalar_unit u_scalar (
@@ -460,6 +465,7 @@ module fsc_core
   logic        dispatch_accept;
   logic        vector_valid_q;
   logic        scalar_valid_q;
+  logic        overflow_set;
 
   fsc_writeback u_writeback (
     .clk                (clk),
@@ -470,6 +476,7 @@ module fsc_core
     .lane_result        (lane_result),
     .scalar_result      (scalar_result),
     .scalar_overflow    (scalar_overflow),
+    .lane_overflow      (lane_overflow),
     .return_valid       (return_valid),
     .return_bank        (return_bank),
     .return_write       (return_write),
@@ -487,7 +494,8 @@ module fsc_core
     .bank_write_data    (bank_write_data),
     .bank_write_mask    (bank_write_mask),
     .vector_valid_q     (vector_valid_q),
-    .scalar_valid_q     (scalar_valid_q)
+    .scalar_valid_q     (scalar_valid_q),
+    .overflow_set       (overflow_set)
   );
 
   // dispatch
@@ -594,6 +602,8 @@ module fsc_core
     .clk              (clk),
     .reset            (reset),
     .status_clear     (status_clr_q[2:0]),
+    .overflow_clear   (status_clr_q[15]),
+    .overflow_set     (overflow_set),
     .window_fault_set (read0_window_fault_q),
     .illegal_set      (read0_illegal_q),
     .pixel_hold_set   (pixel_hold_set),
diff --git a/rtl/core/fsc_status.sv b/rtl/core/fsc_status.sv
index f9575d2..09fba27 100644
--- a/rtl/core/fsc_status.sv
+++ b/rtl/core/fsc_status.sv
@@ -2,6 +2,8 @@ module fsc_status (
   input  logic        clk,
   input  logic        reset,
   input  logic [2:0]  status_clear,
+  input  logic        overflow_clear,
+  input  logic        overflow_set,
   input  logic        window_fault_set,
   input  logic        illegal_set,
   input  logic        pixel_hold_set,
@@ -13,21 +15,23 @@ module fsc_status (
   logic [2:0]  sticky_set;
   logic [2:0]  sticky_q;
   logic [11:0] count_q;
+  logic        overflow_q;
 
   // a set in the cycle of a clear wins
   assign sticky_set = {pixel_hold_set, illegal_set, window_fault_set};
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      sticky_q <= 3'd0;
-      count_q  <= 12'd0;
+      sticky_q   <= 3'd0;
+      count_q    <= 12'd0;
+      overflow_q <= 1'b0;
     end else begin
-      sticky_q <= (sticky_q & ~status_clear) | sticky_set;
-      count_q  <= {pending_q, resident_count_q};
+      sticky_q   <= (sticky_q & ~status_clear) | sticky_set;
+      count_q    <= {pending_q, resident_count_q};
+      overflow_q <= (overflow_q & ~overflow_clear) | overflow_set;
     end
   end
 
-  // bit 15 is reserved for the overflow flag of the next revision
-  assign sts_word = {1'b0, count_q, sticky_q};
+  assign sts_word = {overflow_q, count_q, sticky_q};
 
 endmodule
diff --git a/rtl/core/fsc_writeback.sv b/rtl/core/fsc_writeback.sv
index 8cecddf..3d24cb8 100644
--- a/rtl/core/fsc_writeback.sv
+++ b/rtl/core/fsc_writeback.sv
@@ -10,6 +10,7 @@ module fsc_writeback
   input  logic [3:0][15:0] lane_result,
   input  logic [15:0]      scalar_result,
   input  logic             scalar_overflow,
+  input  logic [3:0]       lane_overflow,
 
   input  logic             return_valid,
   input  logic [3:0]       return_bank,
@@ -31,7 +32,8 @@ module fsc_writeback
   output logic [63:0]      bank_write_mask [4],
 
   output logic             vector_valid_q,
-  output logic             scalar_valid_q
+  output logic             scalar_valid_q,
+  output logic             overflow_set
 );
 
   // write fields travel with the instruction from cycle 3 to cycles 11 and 12
@@ -46,7 +48,7 @@ module fsc_writeback
   scalar_fields_t           scalar_stage;
   logic [15:0]              scalar_result_q;
 
-  // overflow beside the scalar result, kept for the sticky flag of revision B0
+  // overflow beside the scalar result
   (* keep *) logic          scalar_overflow_q;
 
   always_ff @(posedge clk) begin
@@ -83,6 +85,11 @@ module fsc_writeback
   assign vector_valid_q = vector_valid_pipe_q[VECTOR_STAGES - 1];
   assign scalar_valid_q = scalar_valid_pipe_q[SCALAR_STAGES - 1];
 
+  // an overflow counts only where its result is written: the write fields are
+  // already cleared for a write that the window drops
+  assign overflow_set = |(lane_overflow & vector_stage.mask & {4{vector_stage.write}})
+                      | (scalar_overflow_q & scalar_stage.write);
+
   // bank b takes vector results in phase 3, scalar results in phase 0,
   // returns and fragments in phases 1 and 2
   logic [3:0] slot_q;
