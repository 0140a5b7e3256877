deliberate test bug: REVISION reads 0 as in revision A.
The decode of 0x064 is taken out of the read data of the low-power copy, so the
address falls to the default and reads 0 with OKAY.

--- a/build/lp/rtl/cdr_ahb_regs.sv
+++ b/build/lp/rtl/cdr_ahb_regs.sv
@@ -541,7 +541,6 @@
         ADDR_TONE_POWER_HI: read_value = snap_power_q[63:32];
         ADDR_POL_ANGLE:     read_value = {16'd0, snap_angle_q};
         ADDR_APPLIED:       read_value = snap_applied_q;
-        ADDR_REVISION:      read_value = {28'd0, REVISION_METAL};
         default: begin
           for (int h = 0; h < 8; h++) begin
             if (decode_addr == ADDR_DELTA0 + 12'(4 * h)) begin
