# ============================================================================
# capers_cdr_func.sdc : functional mode constraints
# ============================================================================
# Times are in ps and loads in fF. The file is read again once the clock
# tree is built, with ::clock_tree_built set to 1.

set sdc_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade gives the core_clk period: the flow exports it from the
# grade's design description, and each sign-off configuration sets it in its
# functional mode. hclk is the same in every grade.
if {[info exists ::CORE_CLK_PERIOD_PS]} {
    set core_period $::CORE_CLK_PERIOD_PS
} elseif {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
    set core_period $::env(CORE_CLK_PERIOD_PS)
} else {
    error "CORE_CLK_PERIOD_PS is not set, so the speed grade is unknown"
}
set hclk_period 2500.0

source [file join $sdc_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In functional operation scan shift is off, so every scan flop takes D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# In functional operation the reset synchronizers drive the resets and the
# macro enables are free.
set_case_analysis 0 [get_ports test_mode]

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
