# ============================================================================
# rtl.patch : revision B of the RTL
# ============================================================================
--- a/rtl/cdr_pkg.sv
+++ b/rtl/cdr_pkg.sv
@@ -82,7 +82,9 @@
   localparam logic [11:0] ADDR_TONE_POWER_HI = 12'h058;
   localparam logic [11:0] ADDR_POL_ANGLE     = 12'h05C;
   localparam logic [11:0] ADDR_APPLIED       = 12'h060;
+  localparam logic [11:0] ADDR_REVISION      = 12'h064;
 
   localparam logic [15:0] ID_CODE            = 16'hCD01;
+  localparam logic [3:0]  REVISION_METAL     = 4'd1;
 
 endpackage
--- a/rtl/cdr_ahb_regs.sv
+++ b/rtl/cdr_ahb_regs.sv
@@ -541,6 +541,7 @@
         ADDR_TONE_POWER_HI: read_value = snap_power_q[63:32];
         ADDR_POL_ANGLE:     read_value = {16'd0, snap_angle_q};
         ADDR_APPLIED:       read_value = snap_applied_q;
+        ADDR_REVISION:      read_value = {28'd0, REVISION_METAL};
         default: begin
           for (int h = 0; h < 8; h++) begin
             if (decode_addr == ADDR_DELTA0 + 12'(4 * h)) begin
--- a/rtl/cdr_timing_loop.sv
+++ b/rtl/cdr_timing_loop.sv
@@ -31,7 +31,8 @@
   output logic [15:0]      theta,
   output logic [15:0]      d,
   output logic             loop_done,
-  output logic             loop_sat
+  output logic             loop_sat,
+  output logic             error_clamp
 );
 
   // Sum and clamp flag of a saturating 32-bit addition
@@ -200,6 +201,15 @@
   assign {control_saturated, control_upper, unused_control_lower} = add_sat(error_kp_s2, integrator_q);
   assign control_clamp = enabled_s3 & timing_enable & control_saturated;
 
+  // error_sum_s1 holds for the rest of the window, so the clamp of e takes
+  // the one-cycle valid of this stage and is reported once per window. It
+  // joins LOOP_SAT at the event copy, in the cycle that loop_sat carries the
+  // clamp of I.
+  logic error_saturated;
+
+  assign error_saturated = (error_sum_s1[33:31] != 3'b000) & (error_sum_s1[33:31] != 3'b111);
+  assign error_clamp     = enabled_s3 & timing_enable & error_saturated;
+
   cdr_clock_gate u_gate_theta (
     .clk         (clk),
     .enable      ((enabled_s3 & timing_enable) | ~rst_n),
--- a/rtl/cdr_cdc.sv
+++ b/rtl/cdr_cdc.sv
@@ -18,6 +18,7 @@
   input  logic             search_sat,
   input  logic             loop_sat,
   input  logic             pol_sat,
+  input  logic             error_clamp,
   input  logic             loop_done,
   input  logic [2:0]       hstar,
   input  logic [63:0]      power_star,
@@ -320,7 +321,7 @@
     event_pulse[EV_FRAMING]    = framing_event;
     event_pulse[EV_ACC_SAT]    = acc_sat;
     event_pulse[EV_SEARCH_SAT] = search_sat;
-    event_pulse[EV_LOOP_SAT]   = loop_sat | pol_sat;
+    event_pulse[EV_LOOP_SAT]   = loop_sat | pol_sat | error_clamp;
   end
 
   // Nothing is sent in reset, so the snapshot register never takes the event
--- a/rtl/capers_cdr.sv
+++ b/rtl/capers_cdr.sv
@@ -337,6 +337,7 @@
   logic [15:0] d;
   logic        loop_done;
   logic        loop_sat;
+  logic        error_clamp;
 
   cdr_timing_loop u_timing_loop (
     .clk           (core_clk),
@@ -359,7 +360,8 @@
     .theta         (theta),
     .d             (d),
     .loop_done     (loop_done),
-    .loop_sat      (loop_sat)
+    .loop_sat      (loop_sat),
+    .error_clamp   (error_clamp)
   );
 
   logic        apply_ready;
@@ -442,6 +444,7 @@
     .search_sat       (search_sat),
     .loop_sat         (loop_sat),
     .pol_sat          (pol_sat),
+    .error_clamp      (error_clamp),
     .loop_done        (loop_done),
     .hstar            (hstar),
     .power_star       (power_star),
