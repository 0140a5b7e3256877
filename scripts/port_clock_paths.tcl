# ============================================================================
# port_clock_paths.tcl : clock paths of the core_clk port registers
# ============================================================================
# The layout, views, parasitics and constraints come in the PORT_CLOCK_*
# environment variables. PORT_CLOCK_REGISTERS names registers to trace as
# well as the latest and earliest port registers.

set report_file $::env(PORT_CLOCK_REPORT)
set clock_name  core_clk
set_thread_count 4

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------
# An empty PORT_CLOCK_SPEF estimates the wires from the placement, as the
# tree stage does, so that loads can be taken off the tree and timed again.
set extracted [expr {$::env(PORT_CLOCK_SPEF) ne ""}]
foreach file [list $::env(PORT_CLOCK_DEF) $::env(PORT_CLOCK_SDC) {*}[expr {$extracted ? $::env(PORT_CLOCK_SPEF) : ""}]] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "port_clock_paths: $file is missing or empty"
        exit 1
    }
}

# The kit's views warn of timing groups on output ports by the thousand.
suppress_msg 1212

foreach lef $::env(PORT_CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORT_CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(PORT_CLOCK_DEF)

foreach name $::env(PORT_CLOCK_REGISTERS) {
    if {[get_cells -quiet $name] eq ""} {
        puts "port_clock_paths: no register $name in the layout"
        exit 1
    }
}

# Each pin in PORT_CLOCK_DETACH is taken off its net before timing.
set detached {}
if {[info exists ::env(PORT_CLOCK_DETACH)]} {
    foreach name $::env(PORT_CLOCK_DETACH) {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "port_clock_paths: no pin $name to take off its net"
            exit 1
        }
        [sta::sta_to_db_pin $pin] disconnect
        lappend detached $name
    }
}

proc read_parasitics {} {
    global extracted
    if {$extracted} {
        read_spef $::env(PORT_CLOCK_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer $::env(PORT_CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
    }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCK_SDC)
set_propagated_clock [all_clocks]

# The mean arrival asked for in the constraints leaves each net with its
# reduced model, which the port loads set after it do not reach. Reading the
# parasitics again brings the loads in.
read_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Late rising arrival and slew at a pin, in ps. A pin that the clock does
# not reach stops the run.
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "port_clock_paths: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $arrival
}

proc rise_slew {pin} {
    return [get_property $pin slew_max_rise]
}

# The spare registers' clocks are held low by their tie cells, and the
# macros are not registers of the mean, so neither takes part.
set arrivals [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    set arrival [rise_arrival $pin]
    dict set arrivals [get_full_name $cell] $arrival
}
if {[dict size $arrivals] == 0} {
    puts "port_clock_paths: no register on $clock_name"
    exit 1
}
set total 0.0
dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers on core_clk that take an input port or drive an output port,
# through logic only.
set port_registers [dict create]
foreach port [get_ports -quiet {bin_* phase_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $arrivals $name]} {
            dict lappend port_registers $name [get_full_name $port]
        }
    }
}
if {[dict size $port_registers] == 0} {
    puts "port_clock_paths: no port register on $clock_name"
    exit 1
}

set ranked {}
dict for {name ports} $port_registers {
    lappend ranked [list $name [dict get $arrivals $name]]
}
set ranked   [lsort -real -index 1 $ranked]
set earliest [lindex $ranked 0 0]
set latest   [lindex $ranked end 0]

set traced [list $latest $earliest]
foreach name $::env(PORT_CLOCK_REGISTERS) {
    if {![dict exists $arrivals $name]} {
        puts "port_clock_paths: $name is not clocked by $clock_name"
        exit 1
    }
    if {[lsearch -exact $traced $name] < 0} {
        lappend traced $name
    }
}

# ----------------------------------------------------------------------------
# Clock path walk
# ----------------------------------------------------------------------------
# Routed length in um of each named net, summed over the wire segments of
# its DEF entry. Via and patch shapes add nothing.
proc routed_lengths {def_file names dbu} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 0.0
    }
    set stream [open $def_file]
    set in_nets 0
    set current ""
    set found {}
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS\s} $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set name [string map {\\ ""} $name]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            if {$current ne ""} {
                lappend found $name
            }
            set previous {}
            set skip 0
            set routing 0
        }
        if {$current eq ""} {
            continue
        }
        set point {}
        foreach token [split [string trim $line]] {
            if {$token eq ""} {
                continue
            }
            if {$skip > 0} {
                incr skip -1
                continue
            }
            switch -- $token {
                ROUTED - NEW - FIXED - COVER {
                    set previous {}
                    set routing 1
                }
                RECT {
                    set skip 6
                }
                VIRTUAL {
                    set previous {}
                }
                ( {
                    set point {}
                }
                ) {
                    lassign $point x y
                    if {!$routing} {
                        continue
                    }
                    if {[llength $previous] == 2} {
                        lassign $previous px py
                        if {$x eq "*"} { set x $px }
                        if {$y eq "*"} { set y $py }
                        dict set wanted $current [expr {[dict get $wanted $current] \
                            + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
                    }
                    set previous [list $x $y]
                    set point {}
                }
                default {
                    lappend point $token
                }
            }
        }
    }
    close $stream
    if {[llength $found] != [dict size $wanted]} {
        puts "port_clock_paths: [expr {[dict size $wanted] - [llength $found]}] clock nets not found in $def_file"
        exit 1
    }
    return $wanted
}

proc instance_centre {cell} {
    global dbu
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The driving pin of the net on an input pin, or "" at a port
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}

# The clock input of a cell on the tree: its only clock-network input
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

# One line for each stage from the clock port to the register, root first
proc walk {register} {
    set sink [get_pins $register/CLK]
    set stages {}
    set pin $sink
    while {1} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set net  [get_nets -of_objects $driver]
        set net_name [get_full_name $net]
        set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
        set capacitance [expr {1e15 * ([$net wire_capacitance [sta::cmd_scene] max] \
                                       + [$net pin_capacitance [sta::cmd_scene] max])}]
        lassign [instance_centre $cell] x y
        set input [clock_input $cell]
        if {$input eq ""} {
            puts "port_clock_paths: [get_full_name $cell] has no clock input"
            exit 1
        }
        lappend stages [list [get_full_name $cell] [get_property $cell ref_name] $x $y \
            [rise_arrival $input] [rise_arrival $driver] [rise_slew $pin] $net_name $loads \
            $capacitance [rise_arrival $pin]]
        set pin $input
    }
    return [lreverse $stages]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set paths [dict create]
set net_names {}
foreach register $traced {
    set stages [walk $register]
    dict set paths $register $stages
    foreach stage $stages {
        lappend net_names [lindex $stage 7]
    }
}
set lengths [routed_lengths $::env(PORT_CLOCK_DEF) [lsort -unique $net_names] $dbu]

set out [open $report_file w]
puts $out "parasitics [expr {$extracted ? "extracted, [file tail $::env(PORT_CLOCK_SPEF)]" : "estimated from placement"}]"
puts $out "detached [expr {[llength $detached] ? [join $detached { }] : "none"}]"
puts $out [format "mean %s %.1f ps over %d registers" $clock_name $mean [dict size $arrivals]]
puts $out [format "port registers %d, latest %s %.1f ps, earliest %s %.1f ps" \
    [dict size $port_registers] $latest [dict get $arrivals $latest] $earliest [dict get $arrivals $earliest]]
foreach entry $ranked {
    lassign $entry name arrival
    lassign [instance_centre [get_cells $name]] x y
    puts $out [format "port_register %-50s %7.1f %+6.1f %7.2f %7.2f %s" $name $arrival \
        [expr {$arrival - $mean}] $x $y [lindex [dict get $port_registers $name] 0]]
}

# Arrivals are at the cell's clock input and output, the slew and the
# arrival at the next stage's input (or the register's clock pin), all rising
# and late. Loads are the pins on the output net, and the capacitance is
# wire and pins.
dict for {register stages} $paths {
    lassign [instance_centre [get_cells $register]] x y
    puts $out ""
    puts $out [format "path %s at (%.2f, %.2f), arrival %.1f ps, %+.1f ps from the mean" \
        $register $x $y [dict get $arrivals $register] [expr {[dict get $arrivals $register] - $mean}]]
    puts $out [format "  %-40s %-20s %7s %7s %7s %7s %7s %5s %7s %6s %7s  %s" \
        instance master x y in out slew loads wire_um cap_fF next net]
    foreach stage $stages {
        lassign $stage name master x y input output slew net loads capacitance next
        puts $out [format "  %-40s %-20s %7.2f %7.2f %7.1f %7.1f %7.1f %5d %7.1f %6.2f %7.1f  %s" \
            $name $master $x $y $input $output $slew $loads [dict get $lengths $net] $capacitance $next $net]
    }
}
puts $out "end of report"
close $out
puts "port_clock_paths: [dict size $port_registers] port registers, report in $report_file"
