deliberate test bug: a clamp of e sets no event, as in revision A.
The clamp of e is taken out of the LOOP_SAT event of the low-power copy, so a
window whose e alone clamps leaves ERRORS clear.

--- a/build/lp/rtl/cdr_cdc.sv
+++ b/build/lp/rtl/cdr_cdc.sv
@@ -321,7 +321,7 @@
     event_pulse[EV_FRAMING]    = framing_event;
     event_pulse[EV_ACC_SAT]    = acc_sat;
     event_pulse[EV_SEARCH_SAT] = search_sat;
-    event_pulse[EV_LOOP_SAT]   = loop_sat | pol_sat | error_clamp;
+    event_pulse[EV_LOOP_SAT]   = loop_sat | pol_sat;
   end
 
   // Nothing is sent in reset, so the snapshot register never takes the event
