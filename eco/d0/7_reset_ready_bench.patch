diff -ruN a/tb/fsc_top_b0_tests.svh b/tb/fsc_top_b0_tests.svh
--- a/tb/fsc_top_b0_tests.svh
+++ b/tb/fsc_top_b0_tests.svh
@@ -173,6 +173,7 @@
     test_name = next;
     reset_both(16);
     case (next)
+      "reset_ready": test_reset_ready();
       "b0":       test_b0();
       "b0_round": test_b0_round();
       "b0_flag":  test_b0_flag();
diff -ruN a/tb/fsc_top_d0_tests.svh b/tb/fsc_top_d0_tests.svh
--- a/tb/fsc_top_d0_tests.svh
+++ b/tb/fsc_top_d0_tests.svh
@@ -0,0 +1,97 @@
+  // revision D0: disp_ready and pload_ready while rst_n is asserted
+
+  localparam int READY_LOAD_PHASE = 0;
+  localparam int READY_RUN_PHASE = 1;
+  localparam int READY_OPEN_EDGES = 2;
+  localparam int READY_HOLD_EDGES = 12;
+  localparam int READY_OFFER_CYCLES = 30;
+  localparam int READY_WAIT_LIMIT = 400;
+  localparam int READY_WATCHDOG = 60000;
+
+  // Each rising edge is judged on the ready pins as they stood at the falling edge before it, where
+  // the sources decide a transfer, so the count of edges does not depend on where rst_n falls.
+  logic disp_ready_sampled = 1'b0;
+  logic pload_ready_sampled = 1'b0;
+
+  always @(negedge clk) begin
+    disp_ready_sampled = disp_ready;
+    pload_ready_sampled = pload_ready;
+  end
+
+  task automatic judge_ready(input string port, input logic ready, input logic valid, input int edge_number,
+                             input int percent, inout string seen);
+    seen = {seen, $sformatf("%b", ready)};
+    if (valid !== 1'b1) begin
+      fail($sformatf("%s_valid low at edge %0d after rst_n fell %0d%% into the clk cycle", port, edge_number, percent));
+    end
+    if (edge_number > READY_OPEN_EDGES && ready !== 1'b0) begin
+      fail($sformatf("%s_ready %b at edge %0d after rst_n fell %0d%% into the clk cycle", port, ready, edge_number,
+                     percent));
+    end
+  endtask
+
+  task automatic reset_under_offer(input int percent);
+    string disp_seen;
+    string pload_seen;
+    int unsigned start;
+
+    // program, then fragments and the same program again
+    read_phase(READY_LOAD_PHASE);
+    queue_loads(1'b0, meta[META_LOADS]);
+    wait_loads_done();
+    queue_fragments(0, meta[META_FRAGMENTS]);
+    queue_loads(1'b0, meta[META_LOADS]);
+    wait_cycles(READY_OFFER_CYCLES);
+
+    // both ports take a beat at the edge before the fall
+    start = cycle;
+    @(posedge clk);
+    while (!(disp_valid && pload_valid && disp_ready_sampled === 1'b1 && pload_ready_sampled === 1'b1)) begin
+      @(posedge clk);
+      if (cycle - start > READY_WAIT_LIMIT) begin
+        fail($sformatf("disp and pload never took beats at the same edge, %0d%% not checked", percent));
+        return;
+      end
+    end
+    #(clk_period_ns * percent / 100.0);
+    rst_n = 1'b0;
+
+    // edges from the first after the fall
+    disp_seen = "";
+    pload_seen = "";
+    for (int edge_number = 1; edge_number <= READY_HOLD_EDGES; edge_number++) begin
+      @(posedge clk);
+      judge_ready("disp", disp_ready_sampled, disp_valid, edge_number, percent, disp_seen);
+      judge_ready("pload", pload_ready_sampled, pload_valid, edge_number, percent, pload_seen);
+    end
+    @(negedge clk);
+    clear_expectations();
+    rst_n = 1'b1;
+
+    // readies back once the cores are up
+    start = cycle;
+    while (disp_ready !== 1'b1 || pload_ready !== 1'b1) begin
+      @(negedge clk);
+      if (cycle - start > READY_WAIT_LIMIT) begin
+        fail($sformatf("ready pins still low %0d cycles after rst_n rose", READY_WAIT_LIMIT));
+        break;
+      end
+    end
+    $display("cycle %0d: rst_n fell %0d%% into the clk cycle, disp_ready %s and pload_ready %s at edges 1 to %0d", cycle,
+             percent, disp_seen, pload_seen, READY_HOLD_EDGES);
+    $display("cycle %0d: both ready pins high again from edge %0d after rst_n rose", cycle, release_edges + 1);
+    check_reset_credits();
+
+    // a normal phase after the reset
+    b0_run_traffic(READY_RUN_PHASE);
+    check_status();
+    check_credits_and_requests();
+    check_issue_counts();
+  endtask
+
+  task automatic test_reset_ready();
+    int percents [5] = '{10, 30, 50, 70, 90};
+    case_dir = {case_root, "/top/reset_core"};
+    watchdog_cycles = cycle + READY_WATCHDOG;
+    foreach (percents[i]) reset_under_offer(percents[i]);
+  endtask
diff -ruN a/tb/fsc_top_tb.sv b/tb/fsc_top_tb.sv
--- a/tb/fsc_top_tb.sv
+++ b/tb/fsc_top_tb.sv
@@ -1497,6 +1497,7 @@
       "pload":        test_pload();
       "reset_core":   test_reset_core();
       "reset_apb":    test_reset_apb();
+      "reset_ready":  test_reset_ready();
       "apb":          test_apb();
       "pairing":      test_standard(1, 8000);
       "window":       test_window();
@@ -1513,4 +1514,6 @@
     finish_run();
   end
 
+  `include "fsc_top_d0_tests.svh"
+
 endmodule
