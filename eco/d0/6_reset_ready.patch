diff -ruN a/rtl/top/fsc_pin_input.sv b/rtl/top/fsc_pin_input.sv
--- a/rtl/top/fsc_pin_input.sv
+++ b/rtl/top/fsc_pin_input.sv
@@ -25,6 +25,7 @@
 
   logic                   capture_valid_q;
   logic [PIN_WIDTH-1:0]   capture_data_q;
+  logic                   ready_q;
   logic                   shown_ready_q;
   logic [COUNT_WIDTH-1:0] count;
   logic [FILL_WIDTH-1:0]  fill;
@@ -39,18 +40,23 @@
   assign beat_data  = capture_data_q;
 
   // ready is raised only when the fifo has room for the beat in capture and the next one
-  assign fill = FILL_WIDTH'(count) + FILL_WIDTH'(push) - FILL_WIDTH'(pop) + FILL_WIDTH'(pin_ready);
+  assign fill = FILL_WIDTH'(count) + FILL_WIDTH'(push) - FILL_WIDTH'(pop) + FILL_WIDTH'(ready_q);
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      pin_ready     <= 1'b0;
+      ready_q       <= 1'b0;
       shown_ready_q <= 1'b0;
     end else begin
-      pin_ready     <= enable & (fill < FILL_WIDTH'(DEPTH));
+      ready_q       <= enable & (fill < FILL_WIDTH'(DEPTH));
       shown_ready_q <= pin_ready;
     end
   end
 
+  // The pin shows the ready register only while the synchronized reset is low, so that ready is low
+  // at the first edge at which the logic behind it is in reset. That reset comes from the second flop
+  // of its synchronizer, so the pin never follows the asynchronous reset input itself.
+  assign pin_ready = ready_q & ~reset;
+
   fsc_spine_fifo #(
     .WIDTH (WIDTH),
     .DEPTH (DEPTH)
