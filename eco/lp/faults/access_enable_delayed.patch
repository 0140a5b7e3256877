deliberate test bug: the phasor memory's gate takes its enable one cycle late.
The macro's clk then misses the first cycle of each run of accesses and rises
once more after the run, when ce_in is low, so the first read or write of
each run is lost. The access check must find the accesses changed.

--- a/build/lp/rtl/cdr_phasor_ram.sv
+++ b/build/lp/rtl/cdr_phasor_ram.sv
@@ -21,6 +21,7 @@
 
   logic         chip_enable;
   logic         macro_clk;
+  logic         chip_enable_late;
   logic         write_active;
   logic [255:0] macro_write_data;
   logic [255:0] macro_read_data;
@@ -58,9 +59,13 @@
   // The macro's clock is gated by its chip enable, so it sees an edge only in
   // a cycle that reads or writes it. In shift the gate passes the clock and
   // the chip enable is low.
+  always_ff @(posedge clk) begin
+    chip_enable_late <= chip_enable;
+  end
+
   cdr_clock_gate u_gate_clk (
     .clk         (clk),
-    .enable      (chip_enable),
+    .enable      (chip_enable_late),
     .test_enable (scan_en),
     .gated_clk   (macro_clk)
   );
