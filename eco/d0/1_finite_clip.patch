diff -ruN a/rtl/arith/fsc_scalar_unit.sv b/rtl/arith/fsc_scalar_unit.sv
--- a/rtl/arith/fsc_scalar_unit.sv
+++ b/rtl/arith/fsc_scalar_unit.sv
@@ -75,6 +75,12 @@
   assign f2i_saturate = exponent >= 5'd30 && !nan;
   assign f2i_zero = zero | nan;
 
+  // a finite input of 32768 or more in magnitude, other than exactly -32768. the bit is carried to
+  // the final stage and kept there for a metal revision.
+  logic f2i_finite_clip;
+
+  assign f2i_finite_clip = sop == SOP_F2I && exponent == 5'd30 && !(sign && fraction == 10'd0);
+
   logic [14:0] f2i_magnitude_q1;
   logic        f2i_guard_q1;
   logic        f2i_round_q1;
@@ -82,6 +88,7 @@
   logic        f2i_sign_q1;
   logic        f2i_saturate_q1;
   logic        f2i_zero_q1;
+  logic        f2i_finite_clip_q1;
   logic        rnd_q1;
 
   always_ff @(posedge clk) begin
@@ -92,6 +99,7 @@
     f2i_sign_q1 <= sign;
     f2i_saturate_q1 <= f2i_saturate;
     f2i_zero_q1 <= f2i_zero;
+    f2i_finite_clip_q1 <= f2i_finite_clip;
     rnd_q1 <= rnd;
   end
 
@@ -115,6 +123,7 @@
   logic        f2i_round_q2;
   logic        f2i_sticky_q2;
   logic        f2i_sign_q2;
+  logic        f2i_finite_clip_q2;
   logic        rnd_q2;
 
   always_ff @(posedge clk) begin
@@ -123,6 +132,7 @@
     f2i_round_q2 <= f2i_round_q1 & ~f2i_zero_q1 & ~f2i_saturate_q1;
     f2i_sticky_q2 <= f2i_sticky_q1 & ~f2i_zero_q1 & ~f2i_saturate_q1;
     f2i_sign_q2 <= f2i_sign_q1;
+    f2i_finite_clip_q2 <= f2i_finite_clip_q1;
     rnd_q2 <= rnd_q1;
   end
 
@@ -133,6 +143,7 @@
   (* keep *) logic final_sticky;
   (* keep *) logic final_sign;
   (* keep *) logic final_rnd;
+  (* keep *) logic f2i_finite_clip_q3;
 
   always_ff @(posedge clk) begin
     final_value <= f2i_value_q2;
@@ -141,6 +152,7 @@
     final_sticky <= f2i_sticky_q2;
     final_sign <= f2i_sign_q2;
     final_rnd <= rnd_q2;
+    f2i_finite_clip_q3 <= f2i_finite_clip_q2;
   end
 
   // final stage: F2I rounding to nearest even, kept as a module of its own so
