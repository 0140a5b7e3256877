# ============================================================================
# capers_cdr_shift.sdc : scan test mode constraints, shift and capture
# ============================================================================
# Times are in ps and loads in fF. The file is read again once the clock
# tree is built, with ::clock_tree_built set to 1.

set sdc_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 10000.0
set hclk_period 10000.0

source [file join $sdc_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The scan test mode at the shift clocks. scan_en is not held: high, every
# scan flop takes SI and every clock gate is held open; low, for the capture
# edge, the flops take D and the gates follow their enables. Its paths to the
# SE pins and to the clock gates' test enables are timed against both clocks
# below.

# In scan test the reset synchronizers are bypassed to the ports and the
# macro enables are held low.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join $sdc_dir boundary.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]

source [file join $sdc_dir bin_input.sdc]
source [file join $sdc_dir phase_output.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir scan.sdc]

# The tester lowers scan_en between the last shift edge and the capture edge
# and raises it after capture, and takes the scan ports' share of the cycle,
# a fifth of the period. Both clocks run in phase at the shift period, so one
# budget at core_clk's mean arrival times the hclk registers too. The hclk
# registers sit about 120 ps earlier on their shorter tree, and a second budget
# at their own mean would be checked against the core_clk registers as well,
# which the tester's single scan_en edge does not see.
set_input_delay {*}$scan_edge(core_clk) -max $scan_budget(core_clk) [get_ports scan_en]
set_input_delay {*}$scan_edge(core_clk) -min 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
