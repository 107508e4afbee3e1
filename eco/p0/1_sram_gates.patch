Grade P0, SRAM clock gating: a gate at each bank SRAM's read and write clock pins, one gate for both
pins of the uniform SRAM and one for the program SRAM, each enabled only in the cycles in which its
port reads or writes. The gates have no reset term; their enables are formed from registers that
reset to 0. An assertion in the core checks in every simulation that no cycle reads and writes one
bank address.

Expected saving, from B0's core sign-off power per SRAM clock pin (2.70 mW at 1.0 GHz when it runs
every cycle) and each port's enable duty in B0's RTL on the workload (3,743 cycles from reset): bank
read ports 53 to 57%, write ports 39 to 42%, the uniform SRAM's read or write 27%, the program SRAM
83%; about 15.6 mW per core over the workload (banks 11.3, uniform 3.9, program 0.5).

diff -ruN a/rtl/common/fsc_sram_clock_gate.sv b/rtl/common/fsc_sram_clock_gate.sv
--- a/rtl/common/fsc_sram_clock_gate.sv
+++ b/rtl/common/fsc_sram_clock_gate.sv
@@ -0,0 +1,17 @@
+// Clock gate of an SRAM clock pin. Unlike fsc_clock_gate it has no reset term: its enable comes
+// from registers that reset to 0, so an SRAM whose core is held in reset gets no clock edge.
+module fsc_sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx1_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/core/fsc_bank_ram.sv b/rtl/core/fsc_bank_ram.sv
--- a/rtl/core/fsc_bank_ram.sv
+++ b/rtl/core/fsc_bank_ram.sv
@@ -1,5 +1,6 @@
 module fsc_bank_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -9,12 +10,32 @@
   input  logic [63:0] write_mask
 );
 
+  // Each port's clock runs only in the cycles in which the port reads or writes. The two pins may
+  // have a gate each because no cycle reads and writes one address, which the core asserts, so the
+  // order of their edges never decides a read.
+  logic read_clk;
+  logic write_clk;
+
+  fsc_sram_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  fsc_sram_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/core/fsc_core.sv b/rtl/core/fsc_core.sv
--- a/rtl/core/fsc_core.sv
+++ b/rtl/core/fsc_core.sv
@@ -247,6 +247,7 @@
 
   fsc_program_ram u_program_ram (
     .clk          (clk),
+    .scan_en      (scan_en),
     .enable       (program_write_q | pick_any),
     .write_enable (program_write_q),
     .address      (program_write_q ? program_write_address : pick_address),
@@ -295,6 +296,7 @@
 
   fsc_bank_ram u_bank0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (bank_read_enable[0]),
     .read_address  (bank_read_address[0]),
     .read_data     (bank_read_data[0]),
@@ -306,6 +308,7 @@
 
   fsc_bank_ram u_bank1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (bank_read_enable[1]),
     .read_address  (bank_read_address[1]),
     .read_data     (bank_read_data[1]),
@@ -317,6 +320,7 @@
 
   fsc_bank_ram u_bank2 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (bank_read_enable[2]),
     .read_address  (bank_read_address[2]),
     .read_data     (bank_read_data[2]),
@@ -328,6 +332,7 @@
 
   fsc_bank_ram u_bank3 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (bank_read_enable[3]),
     .read_address  (bank_read_address[3]),
     .read_data     (bank_read_data[3]),
@@ -339,6 +344,7 @@
 
   fsc_uniform_ram u_uniform_ram (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (uniform_read_enable),
     .read_address  (uniform_read_address),
     .read_data     (uniform_read_data),
@@ -670,6 +676,12 @@
     !(scalar_valid_q && u_writeback.scalar_stage.write) || (bank_write_enable & slot_q) != 4'd0);
   source0_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
     !read0_valid_q || read0_bank == {slot_q[2:0], slot_q[3]});
+
+  // each bank's two clock pins have gates of their own, so no cycle may read and write one address
+  for (genvar b = 0; b < 4; b++) begin : g_bank_check
+    bank_read_write_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
+      !(bank_read_enable[b] && bank_write_enable[b] && bank_read_address[b] == bank_write_address[b]));
+  end
 `endif
 
 endmodule
diff -ruN a/rtl/core/fsc_program_ram.sv b/rtl/core/fsc_program_ram.sv
--- a/rtl/core/fsc_program_ram.sv
+++ b/rtl/core/fsc_program_ram.sv
@@ -1,5 +1,6 @@
 module fsc_program_ram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -7,8 +8,18 @@
   output logic [127:0] read_data
 );
 
+  // the clock runs only in the cycles that read or write
+  logic ram_clk;
+
+  fsc_sram_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/core/fsc_uniform_ram.sv b/rtl/core/fsc_uniform_ram.sv
--- a/rtl/core/fsc_uniform_ram.sv
+++ b/rtl/core/fsc_uniform_ram.sv
@@ -1,5 +1,6 @@
 module fsc_uniform_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -9,12 +10,23 @@
   input  logic [63:0] write_mask
 );
 
+  // One gate for both pins, open on a read or a write, so that a read in the cycle of a load of the
+  // same word sees both pins take one edge and returns the old word.
+  logic ram_clk;
+
+  fsc_sram_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (read_enable | write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (ram_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (ram_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
