# ============================================================================
# rtl.patch : macro clock gating of the low-power derivative
# ============================================================================
# Applied to revision B's patched copy. cdr_bank gates the register file's
# rclk and wclk with the read and the write enable after the test_mode mask,
# and cdr_phasor_ram gates the phasor memory's clk with its chip enable. The
# gates take scan_en as their test enable, and the parents pass it down.
--- a/rtl/cdr_accum.sv
+++ b/rtl/cdr_accum.sv
@@ -152,6 +152,7 @@
   cdr_bank u_bank0 (
     .clk          (clk),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .read_enable  (read_enable0),
     .read_addr    (read_addr0),
     .read_data    (read_data0),
@@ -163,6 +164,7 @@
   cdr_bank u_bank1 (
     .clk          (clk),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .read_enable  (read_enable1),
     .read_addr    (read_addr1),
     .read_data    (read_data1),
--- a/rtl/cdr_bank.sv
+++ b/rtl/cdr_bank.sv
@@ -5,6 +5,7 @@
 module cdr_bank (
   input  logic        clk,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_addr,
   output logic [63:0] read_data,
@@ -15,17 +16,36 @@
 
   logic read_active;
   logic write_active;
+  logic read_clk;
+  logic write_clk;
 
   // Enables held low in test mode
   assign read_active  = read_enable  & ~test_mode;
   assign write_active = write_enable & ~test_mode;
 
+  // Each macro clock pin is gated by the enable of its own port, so the
+  // macro sees an edge only in a cycle that reads or writes it. In shift the
+  // gates pass the clock and both enables are low.
+  cdr_clock_gate u_gate_rclk (
+    .clk         (clk),
+    .enable      (read_active),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  cdr_clock_gate u_gate_wclk (
+    .clk         (clk),
+    .enable      (write_active),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_active),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_active),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
--- a/rtl/cdr_phasor_ram.sv
+++ b/rtl/cdr_phasor_ram.sv
@@ -5,6 +5,7 @@
 module cdr_phasor_ram (
   input  logic         clk,
   input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [5:0]   addr,
@@ -19,6 +20,7 @@
   localparam int LANE_IMAG = 16;
 
   logic         chip_enable;
+  logic         macro_clk;
   logic         write_active;
   logic [255:0] macro_write_data;
   logic [255:0] macro_read_data;
@@ -53,8 +55,18 @@
   // Macro
   // ==========================================================================
 
+  // The macro's clock is gated by its chip enable, so it sees an edge only in
+  // a cycle that reads or writes it. In shift the gate passes the clock and
+  // the chip enable is low.
+  cdr_clock_gate u_gate_clk (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_active),
     .addr_in (addr),
--- a/rtl/cdr_search.sv
+++ b/rtl/cdr_search.sv
@@ -114,6 +114,7 @@
   cdr_phasor_ram u_phasor (
     .clk          (clk),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .enable       (issue | commit_write),
     .write_enable (commit_write),
     .addr         (issue ? bin_count : commit_bin),
