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

# A probe at another core_clk period stops here if the constraints did not
# take the period from the environment.
if {[info exists ::env(PATHS_PERIOD)]} {
    set timed [get_property [get_clocks core_clk] period]
    if {abs($timed - $::env(PATHS_PERIOD)) > 0.001} {
        puts "worst_paths: core_clk is timed at [format %g $timed] ps, not at $::env(PATHS_PERIOD) ps"
        exit 1
    }
}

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

# An instance to the SLVT master of its function, where there is one
proc to_slvt {instance} {
    set cell [get_name [get_lib_cells -of_objects $instance]]
    if {![regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL} target]} {
        return 0
    }
    set slvt [lindex [get_lib_cells -quiet */$target] 0]
    if {$slvt eq {}} {
        return 0
    }
    replace_cell $instance $slvt
    return 1
}

# The cells that a probe swapped at the slow corner are swapped here ahead
# of the reports, so that this corner times the same netlist.
if {[info exists ::env(PATHS_SWAP_LIST)]} {
    set stream [open $::env(PATHS_SWAP_LIST)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    foreach name $names {
        if {![to_slvt [get_cells $name]]} {
            puts "worst_paths: $name in $::env(PATHS_SWAP_LIST) has no SLVT master"
            exit 1
        }
    }
    set out [open $report a]
    puts $out "@@ swap [llength $names] 0"
    close $out
}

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

# ----------------------------------------------------------------------------
# Macro clock gate enables
# ----------------------------------------------------------------------------
# Set by worst_paths.py for a layout whose macro clock pins each have their
# own gate. The pin is traced back through buffers to the gate, and the
# worst path to the gate's ENA is listed behind a line that gives the rising
# clock arrival at the gate's CLK and at the macro pin. Both arrivals are
# taken as the check takes its capturing clock, early for setup and late for
# hold.
if {[info exists ::env(PATHS_GATE_ENABLES)]} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set capture [expr {$side eq "max" ? "min" : "max"}]

    proc driving_gate {pin} {
        while 1 {
            set driver {}
            foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $candidate direction] eq "output"} {
                    set driver $candidate
                }
            }
            if {$driver eq {}} {
                return {}
            }
            if {[get_property $driver lib_pin_name] eq "GCLK"} {
                return [$driver instance]
            }
            if {![get_property [get_lib_cells -of_objects [$driver instance]] is_buffer]} {
                return {}
            }
            set pin {}
            foreach candidate [get_pins -of_objects [$driver instance]] {
                if {[get_property $candidate direction] eq "input"} {
                    set pin $candidate
                }
            }
        }
    }

    proc rise_arrival {pin min_max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
        if {$path eq "NULL"} {
            puts "worst_paths: no clock arrives at [get_full_name $pin]"
            exit 1
        }
        return [format %.4f [expr {[$path arrival] * 1e12}]]
    }

    # Macro clock pins
    set clock_pins {}
    foreach instance [get_cells *] {
        if {![get_property $instance is_memory]} {
            continue
        }
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    if {[llength $clock_pins] == 0} {
        puts "worst_paths: no macro clock pin found"
        exit 1
    }

    set gated [dict create]
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $clock_pins] {
        set pin_name [get_full_name $pin]
        set gate [driving_gate $pin]
        if {$gate eq {}} {
            puts "worst_paths: $pin_name is reached from no clock gate through buffers"
            exit 1
        }
        set gate_name [get_full_name $gate]
        if {[dict exists $gated $gate_name]} {
            puts "worst_paths: $pin_name and [dict get $gated $gate_name] share the gate $gate_name"
            exit 1
        }
        dict set gated $gate_name $pin_name

        set enable [get_pins $gate_name/ENA]
        set out [open $report a]
        puts $out "@@ gate_clock $pin_name $gate_name [rise_arrival [get_pins $gate_name/CLK] $capture] [rise_arrival $pin $capture]"
        close $out
        section $report "enable $pin_name" -path_delay $side -to $enable -group_path_count 1 -endpoint_path_count 1
        if {[llength [find_timing_paths -path_delay $side -to $enable -group_path_count 1 -endpoint_path_count 1]] == 0} {
            puts "worst_paths: no $check path at $::env(PATHS_CORNER) ends at $gate_name/ENA"
            exit 1
        }
    }
}

# ----------------------------------------------------------------------------
# Probe at another period
# ----------------------------------------------------------------------------
# Set by worst_paths.py for a layout timed at a core_clk period that it was
# not closed at. Every failing endpoint is listed in full, with the room that
# the stages around its registers leave for moving their clocks. At the slow
# corner the cells of the failing paths are then swapped to SLVT in this
# session alone, the design is timed again, and the swapped cells are listed
# in PATHS_SWAP_OUT for the fast corner.
if {[info exists ::env(PATHS_PROBE)]} {
    set failing [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]

    proc pin_slack {pin} {
        set slack [get_property $pin slack_max]
        return [expr {[string is double -strict $slack] ? $slack : 1e9}]
    }

    # Setup slack of the paths that leave an instance (out) and of those
    # that enter it (in), clock pins left out: the room to clock it later
    # and earlier.
    proc instance_rooms {instance} {
        set out 1e9
        set in 1e9
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_clock]} {
                continue
            }
            switch [get_property $pin direction] {
                output { set out [expr {min($out, [pin_slack $pin])}] }
                input  { set in  [expr {min($in,  [pin_slack $pin])}] }
            }
        }
        return [list $out $in]
    }

    # The clock gate whose branch clocks an instance, found by walking back
    # from its clock pin through buffers and inverters
    proc clock_gate {instance} {
        set pin {}
        foreach candidate [get_pins -of_objects $instance] {
            if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
                set pin $candidate
                break
            }
        }
        while {$pin ne {}} {
            set driver {}
            foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $candidate direction] eq "output"} {
                    set driver $candidate
                }
            }
            if {$driver eq {}} {
                return -
            }
            if {[get_property $driver lib_pin_name] eq "GCLK"} {
                return [get_full_name [$driver instance]]
            }
            set cell [get_lib_cells -of_objects [$driver instance]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                return -
            }
            set pin {}
            foreach candidate [get_pins -of_objects [$driver instance]] {
                if {[get_property $candidate direction] eq "input"} {
                    set pin $candidate
                }
            }
        }
        return -
    }

    proc room_text {value} {
        return [format %.4f [expr {min($value, 1e6)}]]
    }

    # One room line for each failing endpoint, in the order of its section.
    # A slack query frees the path ends that were found before it, so the
    # pins are taken from them first.
    proc rooms {report args} {
        set ends {}
        foreach end [find_timing_paths {*}$args] {
            lappend ends [list [$end pin] [get_property $end startpoint]]
        }
        set out [open $report a]
        foreach pins $ends {
            lassign $pins end_pin start_pin
            set next -
            set capture -
            if {![$end_pin is_top_level_port]} {
                set next [room_text [lindex [instance_rooms [$end_pin instance]] 0]]
                set capture [clock_gate [$end_pin instance]]
            }
            set previous -
            set launch -
            if {![$start_pin is_top_level_port]} {
                set previous [room_text [lindex [instance_rooms [$start_pin instance]] 1]]
                set launch [clock_gate [$start_pin instance]]
            }
            puts $out "@@ room [get_full_name $end_pin] $next $previous $launch $capture"
        }
        close $out
    }

    # Registers and the tightest rooms of each gated branch
    proc gate_rooms {report label} {
        set branches [dict create]
        foreach register [all_registers -cells] {
            set gate [clock_gate $register]
            if {$gate eq "-"} {
                continue
            }
            lassign [instance_rooms $register] out in
            if {[dict exists $branches $gate]} {
                lassign [dict get $branches $gate] count worst_out worst_in
                dict set branches $gate [list [incr count] [expr {min($out, $worst_out)}] [expr {min($in, $worst_in)}]]
            } else {
                dict set branches $gate [list 1 $out $in]
            }
        }
        set stream [open $report a]
        dict for {gate branch} $branches {
            lassign $branch count out in
            puts $stream "@@ gate $label $gate $count [room_text $out] [room_text $in]"
        }
        close $stream
    }

    proc totals {report label side} {
        set out [open $report a]
        puts $out [format "@@ totals %s %.4f %.4f %d" $label [worst_slack -$side] \
            [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
        close $out
    }

    # Cells with a logic function by the Vt of their master; macros have
    # none, and the physical cells have no view here.
    proc vt_count {report label} {
        set classes [dict create]
        set counts [dict create SL 0 L 0 R 0 other 0]
        foreach instance [get_cells *] {
            set cell [get_lib_cells -quiet -of_objects $instance]
            if {$cell in {{} NULL}} {
                continue
            }
            set name [get_name $cell]
            if {![dict exists $classes $name]} {
                set class none
                foreach pin [get_lib_pins -of_objects $cell] {
                    if {[get_property $pin direction] eq "output"} {
                        set class other
                    }
                }
                if {$class eq "other" && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
                    set class $vt
                }
                dict set classes $name $class
            }
            set class [dict get $classes $name]
            if {$class ne "none"} {
                dict incr counts $class
            }
        }
        set out [open $report a]
        puts $out "@@ vt $label [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]"
        close $out
    }

    # The instances on the data part of the failing paths, launching
    # register included
    proc failing_instances {args} {
        set found [dict create]
        foreach end [find_timing_paths {*}$args] {
            set start [get_full_name [get_property $end startpoint]]
            foreach pin [[$end path] pins] {
                if {![$pin is_top_level_port]} {
                    dict set found [get_full_name [$pin instance]] 1
                }
                if {[get_full_name $pin] eq $start} {
                    break
                }
            }
        }
        return [dict keys $found]
    }

    vt_count $report base
    totals $report base $side
    section $report "failing $side" {*}$failing
    if {$side eq "max"} {
        rooms $report {*}$failing
        gate_rooms $report base
    }
    if {[info exists ::env(PATHS_CHECK_END)]} {
        set check_pin [get_pins $::env(PATHS_CHECK_END)]
        section $report "check $side" -path_delay $side -to $check_pin -group_path_count 1 -endpoint_path_count 1
    }

    # The swap is repeated on the paths that still fail, since a swapped
    # cone can uncover another behind it. The paths found in a round are
    # read to the end before the first cell of the round is replaced.
    if {$side eq "max"} {
        set swapped [dict create]
        set rounds 0
        while {$rounds < 5} {
            set changed 0
            foreach name [failing_instances {*}$failing] {
                if {![dict exists $swapped $name] && [to_slvt [get_cells $name]]} {
                    dict set swapped $name 1
                    incr changed
                }
            }
            if {$changed == 0} {
                break
            }
            incr rounds
        }
        set out [open $report a]
        puts $out "@@ swap [dict size $swapped] $rounds"
        close $out
        set out [open $::env(PATHS_SWAP_OUT) w]
        puts $out [join [dict keys $swapped] "\n"]
        close $out

        vt_count $report swapped
        totals $report swapped $side
        section $report "swapped $side" {*}$failing
        rooms $report {*}$failing
        gate_rooms $report swapped
    }
}

set out [open $report a]
puts $out "@@ end"
close $out
puts "worst_paths: $::env(PATHS_MODE) at $::env(PATHS_CORNER) written to $report"
