# ============================================================================
# cases.patch : revision B cases of the generator
# ============================================================================
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -100,6 +100,22 @@
         ])
 
 
+class Quadrature:
+    """X(k) and Y(k) a quarter turn from X(k2) and Y(k2) at full scale, so that
+    Sx.im and Sy.im each move by 64 * 510^2 a block, positive or negative with
+    sign. X changes sign from bin to bin, which cancels the cross product over
+    the 64 bins, and the tone sums stay small."""
+
+    def __init__(self, sign, amp=511):
+        self.sign = sign
+        self.amp = amp
+
+    def pair(self, k):
+        a = self.amp
+        x = a if k % 2 == 0 else -a
+        return m.pack_pair([(0, x), (self.sign * x, 0), (0, a), (self.sign * a, 0)])
+
+
 def ramp_phasors(offsets=(0,) * 8):
     words = []
     for k in range(64):
@@ -647,7 +663,7 @@
 
 def case_wrap_sat(lanes):
     case = start_case('wrap_sat', lanes,
-                      'theta and D through several wraps, search and integrator saturation',
+                      'theta and D through several wraps, search and integrator saturation, clamps of e',
                       ramp_phasors())
     deltas = list(DELTAS)
     deltas[4] = 0x5000
@@ -697,10 +713,57 @@
     for n in range(5):
         t = case.blocks(t, 8, full_scale(710 + n))
     case.snapshot_reads(case.last_pair() + latency + 80)
+    error_clamp_windows(case, case.last_pair() + latency + 200)
     case.end(case.last_pair() + latency + 400)
     return case
 
 
+def error_clamp_windows(case, t):
+    """Revision B: a clamp of e alone sets LOOP_SAT once for its window.
+
+    Windows of 72 blocks take Sx.im + Sy.im past 2^31 while each sum and every
+    bin average stays in range. KI = KP = 31 move I by at most 1 a window, so
+    I and u stay clear of their clamps."""
+    latency = m.loop_latency(case.lanes)
+    quiet = latency + 80
+    clean = Signal(720, alpha=0x0600, slope=1)
+    timing_on = m.ENABLE | m.TIMING_EN
+
+    case.w(m.ADDR_ERRORS, 0xF, t=t)
+    case.r(m.ADDR_ERRORS)
+    case.r(m.ADDR_REVISION)
+    case.configure(control=timing_on, window=72, gain=(31, 31))
+    t = case.settle() + 60
+
+    # window n clamps e, window n + 1 is clean
+    end_n = case.blocks(t, 72, Quadrature(1))
+    t = case.blocks(end_n, 72, clean)
+    case.r(m.ADDR_ERRORS, t=end_n - 1 + quiet)
+    case.w(m.ADDR_ERRORS, 0xF)
+    case.r(m.ADDR_ERRORS)
+    case.r(m.ADDR_ERRORS, t=end_n + 2000)
+
+    # window n + 2 clamps e with TIMING_EN clear, and its sum is then held
+    # through window n + 3, which has TIMING_EN but no search
+    case.configure(control=m.ENABLE, t=end_n + 2400)
+    case.snapshot_reads(t - 1 + quiet)
+    case.configure(control=m.TIMING_EN, t=t + 2400)
+    end_held = case.blocks(t, 72, Quadrature(-1))
+    case.r(m.ADDR_ERRORS, t=end_held - 1 + quiet)
+
+    # TIMING_EN over the held sum, first without a search, then with a clean
+    # window
+    case.configure(control=timing_on, t=end_held + 2400)
+    t = case.blocks(end_held, 72, clean)
+    case.r(m.ADDR_ERRORS, t=t - 1 + quiet)
+    t = case.blocks(t, 72, clean)
+    case.snapshot_reads(t - 1 + quiet)
+
+    # a new window that clamps raises the event again
+    t = case.blocks(t, 72, Quadrature(-1))
+    case.snapshot_reads(t - 1 + quiet)
+
+
 def case_window_limits(lanes):
     case = start_case('window_limits', lanes,
                       'WINDOW at 8 and 256, out-of-range, size and alignment errors')
