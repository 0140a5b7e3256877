deliberate test bug: the register files' read gate is held open.
Every rclk then rises in every cycle, while ren_in still decides each read,
so the accesses stay as they were and only the edges outside the read
cycles show the fault.

--- a/build/lp/rtl/cdr_bank.sv
+++ b/build/lp/rtl/cdr_bank.sv
@@ -28,7 +28,7 @@
   // gates pass the clock and both enables are low.
   cdr_clock_gate u_gate_rclk (
     .clk         (clk),
-    .enable      (read_active),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
