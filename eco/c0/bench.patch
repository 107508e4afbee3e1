diff --git a/tb/fsc_top_tb.sv b/tb/fsc_top_tb.sv
index f532cf2..e27127a 100644
--- a/tb/fsc_top_tb.sv
+++ b/tb/fsc_top_tb.sv
@@ -108,10 +108,17 @@ module fsc_top_tb;
     forever #(clk_period_ns / 2.0) clk = ~clk;
   end
 
-  // pclk is asynchronous to clk, so its edges are offset from every clk edge
+  // pclk is the whole number of clk periods nearest 10 ns, so that its phase against clk never drifts.
+  // Its edges are counted from clk's own, because clk's half period is rounded to 1 ps, and each
+  // follows a clk edge by 0.3 clk periods (at 1 ns, edges at 3.3 ns and every 5 ns after).
   initial begin
-    #3.3;
-    forever #5.0 pclk = ~pclk;
+    int half_edges;
+    repeat (6) @(posedge clk or negedge clk);
+    half_edges = int'(10.0 / clk_period_ns);
+    forever begin
+      #(0.3 * clk_period_ns) pclk = ~pclk;
+      repeat (half_edges) @(posedge clk or negedge clk);
+    end
   end
 
   // run control
@@ -1382,7 +1389,7 @@ module fsc_top_tb;
 
   // A CLUSTER read samples busy at one clk edge, which the pins show only through the transfers
   // around it; the bench reaches nothing inside the cluster, so that it runs on the netlists too.
-  // pclk is ten clk periods, so a read started at a falling pclk edge always samples the same number
+  // pclk is a whole number of clk periods, so a read started at a falling pclk edge always samples the same number
   // of edges later. That number is found from the rise of busy, which a read sees once the fragment
   // was taken at an earlier edge, and the fall is then judged against it.
   localparam int BUSY_TAIL = 8;
