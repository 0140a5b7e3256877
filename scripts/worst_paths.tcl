# ============================================================================
# worst_paths.tcl : worst paths of one mode at one corner
# ============================================================================
# The netlist, views, parasitics and constraints come in the PATHS_*
# environment variables, written by worst_paths.py. One corner is loaded in
# each session, since with several loaded a fast view gets slow delays.

set side   $::env(PATHS_SIDE)
set count  $::env(PATHS_COUNT)
set report $::env(PATHS_REPORT)

# ----------------------------------------------------------------------------
# Views, netlist and parasitics
# ----------------------------------------------------------------------------
# The kit's views warn of timing groups on output ports by the thousand.
suppress_msg 1212

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)

set spef_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
sta::set_path_divider $spef_divider
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The mean arrival asked for in the constraints leaves each net with its
# reduced model, which the port loads set after it do not reach. Reading the
# parasitics again brings the loads in.
sta::set_path_divider $spef_divider
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Each section starts with a marker line, and the file ends with one, so that
# a cut report is seen as cut. Behind each path listing, one load line for
# each path, in the same order, gives the wire and pin capacitance (fF) of
# the nets that the cells on its data path drive.
proc section {report title args} {
    set out [open $report a]
    puts $out "@@ section $title"
    close $out
    report_checks {*}$args -format full_clock -fields {input_pin} -digits 4 >> $report

    set out [open $report a]
    foreach end [find_timing_paths {*}$args] {
        set wire 0.0
        set pin 0.0
        set start [get_full_name [get_property $end startpoint]]

        # The pins run from the end back through the launching clock tree,
        # so the walk stops at the start point.
        foreach driver [[$end path] pins] {
            set net [$driver net]
            if {[get_property $driver direction] eq "output" && $net ne "NULL"} {
                set wire [expr {$wire + [$net wire_capacitance [sta::cmd_scene] max]}]
                set pin  [expr {$pin + [$net pin_capacitance [sta::cmd_scene] max]}]
            }
            if {[get_full_name $driver] eq $start} {
                break
            }
        }
        puts $out [format "@@ load %s %.4f %.4f" [get_full_name [$end pin]] [expr {$wire * 1e15}] [expr {$pin * 1e15}]]
    }
    close $out
}

close [open $report w]
section $report "worst $side" -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack

foreach group $::env(PATHS_PORT_GROUPS) {
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports -quiet $group] {
            if {[get_property $port direction] eq $direction} {
                lappend ports $port
            }
        }
        if {[llength $ports] == 0} {
            continue
        }
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        section $report "port $group $direction [llength $ports]" -path_delay $side $through $ports \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack
    }
}

set out [open $report a]
puts $out "@@ end"
close $out
puts "worst_paths: $::env(PATHS_MODE) at $::env(PATHS_CORNER) written to $report"
