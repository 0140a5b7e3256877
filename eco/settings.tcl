# ============================================================================
# settings.tcl : settings of the leakage ECO
# ============================================================================
# Margins and thresholds in ps. A swap one Vt step up is taken to slow a cell by the share
# of its own delay given here until the round's timing measures it.
set eco_setup_margin       10
set eco_hold_margin        5
set eco_tolerance          0.5
set eco_slowdown           {SLVT 0.20 LVT 0.30}
set eco_thresholds         {200 120 80 50 35 25 18 12}
set eco_max_checks         12

# Registers, by the start of their names, whose cones revision B lengthens,
# and the setup that each keeps: the two that it joins in front of, and the
# gain shift registers, which its taps of error_sum_s1[33:31] load (run
# record "Revision B trial ECO")
set eco_guard_registers    {{u_cdc.events_q[3]} {u_regs.ahb_hrdata[0]}
                            {u_timing_loop.error_ki_s2[} {u_timing_loop.error_kp_s2[}}
set eco_guard_margin       60

# ----------------------------------------------------------------------------
# Revision B routing
# ----------------------------------------------------------------------------
# The ECO's global route stays on M2 to metal_top_layer, and with
# metal_keep_wires a net that only gains pins keeps its wire (run record
# "Release 1.4", section 3).
set metal_top_layer        M7
set metal_keep_wires       1
