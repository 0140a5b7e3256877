# ============================================================================
# handoff_sdc.tcl : one mode's constraints as one file, with their figures
# ============================================================================
# Runs in OpenSTA and in the layout tool. With HANDOFF_SDC_OUT set, the
# constraints read from HANDOFF_SDC are written there as one file. Each run
# lists the clocks and the slack at every port in HANDOFF_FIGURES.

if {[info commands read_lef] ne ""} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode files propagate the clocks and count the port budgets from the
# mean register arrival only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc figure {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

set figures [open $::env(HANDOFF_FIGURES) w]
foreach clock [all_clocks] {
    puts $figures "clock [get_name $clock] [figure [get_property $clock period]]\
        propagated [get_property $clock is_propagated]"
}
puts $figures "worst setup [figure [worst_slack -max]] hold [figure [worst_slack -min]]"
set lines {}
foreach port [get_ports *] {
    lappend lines "port [get_full_name $port] [get_property $port direction]\
        setup [figure [get_property $port slack_max]] hold [figure [get_property $port slack_min]]"
}
puts $figures [join [lsort $lines] "\n"]
close $figures
puts "handoff: figures of $::env(HANDOFF_SDC) in $::env(HANDOFF_FIGURES)"
