deliberate test bug: the clamp of e without the stage valid.
The term follows the held error_sum_s1 for the rest of the window, so a clean
window after a clamp, a write-one clear of ERRORS and TIMING_EN applied over a
held clamped sum all see LOOP_SAT again.

--- a/build/lp/rtl/cdr_timing_loop.sv
+++ b/build/lp/rtl/cdr_timing_loop.sv
@@ -208,7 +208,7 @@
   logic error_saturated;
 
   assign error_saturated = (error_sum_s1[33:31] != 3'b000) & (error_sum_s1[33:31] != 3'b111);
-  assign error_clamp     = enabled_s3 & timing_enable & error_saturated;
+  assign error_clamp     = timing_enable & error_saturated;
 
   cdr_clock_gate u_gate_theta (
     .clk         (clk),
