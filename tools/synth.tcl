# ============================================================================
# synth.tcl : gatesyn synthesis of capers_cdr at the slow corner
# ============================================================================
# Inputs come from the environment that tools/tools.mk exports.

set top        $::env(DESIGN_TOP)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT and RVT cells at SS come first (the first file sets ps and fF), the
# macros' typical views last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Flops without a scan twin stay out, so every register maps to DFFHQN, which
# the layout swaps for SDFH. Scan cells and the platform's congestion list too.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)

# Registers pair by name with the RTL for the equivalence check and the
# sign-off logic check, and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Instantiated clock gates stay, also those held open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
    read_sdc $::env(SYNTH_SDC)
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence proof and leave the netlist as it is.
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results                     > $report_dir/synth_results.rpt
report_cell_usage                  > $report_dir/synth_cells.rpt
report_design_area                 > $report_dir/synth_area.rpt
report_checks -path_count 20       > $report_dir/synth_paths.rpt
write_netlist $netlist
