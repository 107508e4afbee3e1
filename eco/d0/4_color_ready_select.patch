diff -ruN a/rtl/top/fsc_pin_output.sv b/rtl/top/fsc_pin_output.sv
--- a/rtl/top/fsc_pin_output.sv
+++ b/rtl/top/fsc_pin_output.sv
@@ -0,0 +1,95 @@
+module fsc_pin_output #(
+  parameter int WIDTH = 64
+) (
+  input  logic             clk,
+  input  logic             reset,
+  input  logic             scan_en,
+  input  logic             in_valid,
+  input  logic [WIDTH-1:0] in_data,
+  output logic             in_ready,
+  output logic             pin_valid,
+  output logic [WIDTH-1:0] pin_data,
+  input  logic             pin_ready
+);
+
+  logic             main_valid_q;
+  logic             skid_valid_q;
+  logic [WIDTH-1:0] main_data_q;
+  logic [WIDTH-1:0] skid_data_q;
+  logic             take;
+  logic             refill;
+  logic             main_valid_taken;
+  logic             main_valid_held;
+  logic             skid_valid_taken;
+  logic             skid_valid_held;
+  logic             in_ready_taken;
+  logic             in_ready_held;
+  logic             main_load;
+  logic             skid_load;
+  logic             main_clk;
+  logic             skid_clk;
+
+  // the pin ready arrives late in the cycle, so each next state is formed from registers for a
+  // taken and for a held beat, and the ready only selects between them
+  assign take   = in_ready & in_valid;
+  assign refill = skid_valid_q | take;
+
+  assign main_valid_taken = ~reset & refill;
+  assign skid_valid_taken = 1'b0;
+  assign in_ready_taken   = ~reset;
+
+  assign main_valid_held = ~reset & (main_valid_q | refill);
+  assign skid_valid_held = ~reset & main_valid_q & refill;
+  assign in_ready_held   = ~reset & ~(main_valid_q & refill);
+
+  always_ff @(posedge clk) begin
+    main_valid_q <= pin_ready ? main_valid_taken : main_valid_held;
+    skid_valid_q <= pin_ready ? skid_valid_taken : skid_valid_held;
+    in_ready     <= pin_ready ? in_ready_taken : in_ready_held;
+  end
+
+  // entry loads
+  assign main_load = pin_ready ? refill : ~main_valid_q & refill;
+  assign skid_load = pin_ready ? 1'b0 : main_valid_q & take;
+
+  fsc_clock_gate u_main_gate (
+    .clk         (clk),
+    .enable      (main_load),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (main_clk)
+  );
+
+  fsc_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (skid_load),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  always_ff @(posedge main_clk) begin
+    main_data_q <= skid_valid_q ? skid_data_q : in_data;
+  end
+
+  always_ff @(posedge skid_clk) begin
+    skid_data_q <= in_data;
+  end
+
+  assign pin_valid = main_valid_q;
+  assign pin_data  = main_data_q;
+
+`ifndef SYNTHESIS
+  // a random start holds no state worth judging, so the checks wait for a reset
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (reset === 1'b1) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  no_skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(skid_load && skid_valid_q));
+`endif
+
+endmodule
diff -ruN a/rtl/top/fsc_south_strip.sv b/rtl/top/fsc_south_strip.sv
--- a/rtl/top/fsc_south_strip.sv
+++ b/rtl/top/fsc_south_strip.sv
@@ -61,6 +61,10 @@
   logic         color_mask;
   logic [9:0]   in_flight_q;
 
+  // both next counts are kept as nets, or synthesis folds color_ready back into the adder
+  (* keep *) logic [9:0] in_flight_taken;
+  (* keep *) logic [9:0] in_flight_held;
+
   // dispatch, steered by {y[0], x[1:0]} before it queues
   fsc_pin_input #(
     .PIN_WIDTH (128),
@@ -162,31 +166,28 @@
 
   assign texreq_valid = texreq_mask;
 
-  fsc_spine_skid #(
-    .WIDTH      (96),
-    .MASK_WIDTH (1)
+  fsc_pin_output #(
+    .WIDTH (96)
   ) u_color_out (
     .clk       (clk),
     .reset     (reset),
     .scan_en   (scan_en),
-    .in_mask   (spine_color_valid),
+    .in_valid  (spine_color_valid),
     .in_data   (spine_color_data),
     .in_ready  (spine_color_ready),
-    .out_mask  (color_mask),
-    .out_data  (color_data),
-    .out_clear (color_mask & color_ready),
-    .occupied  ()
+    .pin_valid (color_mask),
+    .pin_data  (color_data),
+    .pin_ready (color_ready)
   );
 
   assign color_valid = color_mask;
 
   // fragments in flight, from the pin register of disp to the color pins
+  assign in_flight_held  = reset ? 10'd0 : in_flight_q + 10'(disp_beat_valid);
+  assign in_flight_taken = reset ? 10'd0 : in_flight_q + 10'(disp_beat_valid) - 10'(color_mask);
+
   always_ff @(posedge clk) begin
-    if (reset) begin
-      in_flight_q <= 10'd0;
-    end else begin
-      in_flight_q <= in_flight_q + 10'(disp_beat_valid) - 10'(color_mask & color_ready);
-    end
+    in_flight_q <= color_ready ? in_flight_taken : in_flight_held;
   end
 
   assign fragment_activity = disp_beat_valid | (in_flight_q != 10'd0);
