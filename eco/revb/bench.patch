# ============================================================================
# bench.patch : revision B of the locked testbench
# ============================================================================
--- a/tb/capers_cdr_tb.sv
+++ b/tb/capers_cdr_tb.sv
@@ -28,8 +28,11 @@
   localparam logic [11:0] REG_TONE_POWER_HI = 12'h058;
   localparam logic [11:0] REG_POL_ANGLE     = 12'h05C;
   localparam logic [11:0] REG_APPLIED       = 12'h060;
+  localparam logic [11:0] REG_REVISION      = 12'h064;
   localparam logic [11:0] PHASOR_BASE       = 12'h800;
 
+  localparam logic [31:0] REVISION_METAL     = 32'h1;
+
   localparam logic [31:0] CTRL_ENABLE        = 32'h01;
   localparam logic [31:0] CTRL_POL_EN        = 32'h04;
   localparam logic [31:0] CTRL_ANGLE_LOAD    = 32'h08;
@@ -1011,8 +1014,8 @@
     logic [31:0] status;
     longint      start;
 
-    read_stim({"tests/cases/", name, ".stim"});
-    read_exp({"tests/cases/", name, ".exp"});
+    read_stim({"build/revb/tests/cases/", name, ".stim"});
+    read_exp({"build/revb/tests/cases/", name, ".exp"});
     expected_count = exp_phase_q.size();
     case_mode      = 1'b1;
     watchdog_ps    = (cmd_q[cmd_q.size() - 1].t + 20_000) * core_period_ps;
@@ -2343,8 +2346,9 @@
     logic [11:0] rw_addr [$];
     logic [31:0] rw_mask [$];
     logic [11:0] ro_addr [$] = '{REG_ID, REG_STATUS, REG_PHASE, REG_WINDOWS, REG_TONE,
-                                 REG_TONE_POWER_LO, REG_TONE_POWER_HI, REG_POL_ANGLE, REG_APPLIED};
-    logic [11:0] free_addr [$] = '{12'h01C, 12'h064, 12'h080, 12'h0FC, 12'h104, 12'h108, 12'h444, 12'h7FC};
+                                 REG_TONE_POWER_LO, REG_TONE_POWER_HI, REG_POL_ANGLE, REG_APPLIED,
+                                 REG_REVISION};
+    logic [11:0] free_addr [$] = '{12'h01C, 12'h080, 12'h0FC, 12'h104, 12'h108, 12'h444, 12'h7FC};
     logic [2:0]  bad_size [$] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
     int          d_apply [$] = '{-40, -12, -7, -4, -1, 3};
     int          list [$];
@@ -2418,6 +2422,7 @@
     u_ahb.idle_selected(3, REG_CONTROL, 32'h1F);
     check_reset_values("writes to read-only and unmapped addresses");
     ahb_expect(REG_ID, id);
+    ahb_expect(REG_REVISION, REVISION_METAL, '1, " after a write");
 
     // size and alignment
     note("size and alignment");
