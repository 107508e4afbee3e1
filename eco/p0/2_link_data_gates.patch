Grade P0, link data registers: the data registers of the dispatch, texel-return and program-load
links load only in the cycles whose valid input is high, through a clock gate of the kind A0 uses
(reset opens it, scan enable opens it). Each link's buffer reads its data register only in the cycle
after it loaded, when its valid register is set.

Expected saving: these 271 registers take 0.53 mW in B0's core sign-off power and are clocked every
cycle; the dispatch link's valid is high in 3% of the workload's cycles, so nearly all of it, about
0.5 mW of the cells' power.

diff -ruN a/rtl/core/fsc_core.sv b/rtl/core/fsc_core.sv
--- a/rtl/core/fsc_core.sv
+++ b/rtl/core/fsc_core.sv
@@ -82,11 +82,50 @@
     end
   end
 
+  // The data registers of the three links load only in the cycles whose valid is high: their
+  // buffers read a data register only in the cycle after it loaded, with its valid register set.
+  logic disp_data_clk;
+  logic texret_data_clk;
+  logic pload_data_clk;
+
+  fsc_clock_gate u_disp_data_gate (
+    .clk         (clk),
+    .enable      (disp_valid),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (disp_data_clk)
+  );
+
+  fsc_clock_gate u_texret_data_gate (
+    .clk         (clk),
+    .enable      (texret_valid),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (texret_data_clk)
+  );
+
+  fsc_clock_gate u_pload_data_gate (
+    .clk         (clk),
+    .enable      (pload_valid),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (pload_data_clk)
+  );
+
+  always_ff @(posedge disp_data_clk) begin
+    disp_data_q <= disp_data;
+  end
+
   // the core number in the return tag is not needed here
-  always_ff @(posedge clk) begin
-    disp_data_q   <= disp_data;
+  always_ff @(posedge texret_data_clk) begin
     texret_data_q <= {texret_data[71:8], texret_data[4:0]};
-    pload_data_q  <= pload_data;
+  end
+
+  always_ff @(posedge pload_data_clk) begin
+    pload_data_q <= pload_data;
+  end
+
+  always_ff @(posedge clk) begin
     ctl_window_q  <= ctl_window;
     status_clr_q  <= ctl_status_clr;
   end
