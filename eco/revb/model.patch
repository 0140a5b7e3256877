# ============================================================================
# model.patch : revision B of the reference model
# ============================================================================
--- a/model/cdr_model.py
+++ b/model/cdr_model.py
@@ -98,9 +98,11 @@
 ADDR_TONE_POWER_HI = 0x058
 ADDR_POL_ANGLE     = 0x05C
 ADDR_APPLIED       = 0x060
+ADDR_REVISION      = 0x064
 ADDR_PHASOR        = 0x800
 
 ID_CODE            = 0xCD01
+REVISION_METAL     = 1
 
 ENABLE             = 0x01
 TIMING_EN          = 0x02
@@ -580,12 +582,12 @@
         loop_flag = False
         control = window_set.control
 
-        error = sat(result.sx[1] + result.sy[1] + result.tones[hstar][1], 32)
+        error, f0 = clamp(result.sx[1] + result.sy[1] + result.tones[hstar][1], 32)
         if control & TIMING_EN:
             self.integrator, f1 = clamp(self.integrator + (error >> window_set.ki), 32)
             u, f2 = clamp((error >> window_set.kp) + self.integrator, 32)
             self.theta = wrap(self.theta + (u >> 16))
-            loop_flag |= f1 or f2
+            loop_flag |= f0 or f1 or f2
 
         step_delta = window_set.delta[hstar]
         if control & DGD_EN and not self.hold:
@@ -769,6 +771,8 @@
             return value
         if address == ADDR_ERRORS:
             return self.errors
+        if address == ADDR_REVISION:
+            return REVISION_METAL
         if address in self.snapshot:
             return self.snapshot[address]
         return 0
