# ============================================================================
# capers_cdr_shift.sdc : scan shift mode constraints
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

# While the chains shift every scan flop takes SI and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# While the chains shift the reset synchronizers are bypassed to the ports
# and the macro enables are held low.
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

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
