# ============================================================================
# arc_compare.tcl : flat port timing at the timing models' point
# ============================================================================
# The layout, views, parasitics and constraints come in the ARC_* environment
# variables. The figures go to ARC_FLAT, one line a port, clock, kind and
# edge, for scripts/arc_compare.py to hold against the model's arcs.

set_thread_count $::env(THREADS)

foreach file [list $::env(ARC_DEF) $::env(ARC_SPEF) $::env(ARC_SDC)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "arc_compare: $file is missing or empty"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views, layout
# ----------------------------------------------------------------------------
# The kit's views warn of timing groups on output ports by the thousand.
suppress_msg 1212

foreach lef $::env(ARC_LEFS) {
    read_lef $lef
}
foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_def $::env(ARC_DEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The models are written without driving cells and their arcs count from an
# ideal edge at the port, so the port delays, loads, drivers and clock
# uncertainty are taken out of the hand-off file and set again below.
# Everything else stays: clocks, derates, case analysis and exceptions.
set dropped {set_driving_cell set_input_delay set_output_delay set_load set_input_transition set_clock_uncertainty}
set source [open $::env(ARC_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set removed 0
set exceptions {}
set filtered [open $::env(ARC_SDC_FLAT) w]
foreach statement [split $text "\n"] {
    set command [lindex [split [string trim $statement]] 0]
    if {$command in $dropped} {
        incr removed
        continue
    }
    if {$command in {set_max_delay set_min_delay set_multicycle_path set_false_path}} {
        lappend exceptions $statement
    }
    puts $filtered $statement
}
close $filtered
puts "arc_compare: $removed port, load and uncertainty statements taken out of $::env(ARC_SDC)"

set ::clock_tree_built 1
read_sdc $::env(ARC_SDC_FLAT)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "arc_compare: the layout has [llength $inputs] data inputs and [llength $outputs] outputs"
    exit 1
}

set_input_transition 0 [all_inputs]
set_load -pin_load $::env(ARC_LOAD_FF) $outputs

# The parasitics are read once the port loads are set, so that no reduced
# net model is left without them.
read_spef $::env(ARC_SPEF)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc figure {value} {
    return [format %.4f $value]
}

# Worst path end of one query whose launch and capture clock are both
# $clock, or nothing.
proc worst_end {clock side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set launch  [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
            continue
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Setup counts from the launching edge at 0 to the capturing edge one period
# later, hold from the same edge, so each arc is the part of the period or
# the edge that the path takes up.
proc input_figures {stream clock period} {
    global inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set late [worst_end $clock max -${edge}_from $port -to [get_clocks $clock]]
            set early [worst_end $clock min -${edge}_from $port -to [get_clocks $clock]]
            set setup [expr {$late eq "" ? "none" : [figure [expr {$period - [get_property $late slack]}]]}]
            set hold [expr {$early eq "" ? "none" : [figure [expr {-[get_property $early slack]}]]}]
            puts $stream "setup $name $clock $edge $setup"
            puts $stream "hold $name $clock $edge $hold"
        }
    }
}

proc arrival {end} {
    return [get_property [lindex [get_property $end points] end] arrival]
}

proc output_figures {stream clock tag} {
    global outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind side} {late max early min} {
                set end [worst_end $clock $side -rise_from [get_clocks $clock] -${edge}_to $port]
                set value [expr {$end eq "" ? "none" : [figure [arrival $end]]}]
                puts $stream "$kind$tag $name $clock $edge $value"
            }
        }
    }
}

set stream [open $::env(ARC_FLAT).partial w]
puts $stream "# Flat port timing of $::env(ARC_DEF) with $::env(ARC_SPEF) and $::env(ARC_SDC)"
puts $stream "load $::env(ARC_LOAD_FF)"
foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $stream "port $name [expr {$name in $clock_ports ? {clock} : {input}}]"
}
foreach port $outputs {
    puts $stream "port [get_full_name $port] output"
}

# Each clock gets the port delays of its own pass, so that a port read by
# registers of both clocks gives each clock its own arcs.
set data_inputs [get_ports [lmap port $inputs {get_full_name $port}]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    puts $stream "clock $name [figure $period]"
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs
    input_figures $stream $name $period
    output_figures $stream $name _derated
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
}

# ----------------------------------------------------------------------------
# Inputs under a path exception
# ----------------------------------------------------------------------------
# The models leave out path exceptions, so an input that a setup exception
# names in -from (the resets' max delay) is timed once more with the
# exception lifted. The model's arc is held to that figure, and the report
# gives its distance from the constrained one.
set excepted {}
foreach statement $exceptions {
    if {[regexp {\s-hold(\s|$)} $statement] || ![regexp -- {-from\s+(.*?)(\s-through\s|\s-to\s|$)} $statement -> from]} {
        continue
    }
    foreach {- name} [regexp -all -inline {get_ports\s+\{?([^\]\}]+)\}?\]} $from] {
        foreach port [get_ports -quiet $name] {
            if {[get_full_name $port] ni $excepted} {
                lappend excepted [get_full_name $port]
            }
        }
    }
}

foreach name $excepted {
    puts $stream "excepted $name"
    unset_path_exceptions -setup -from [get_ports $name]
}
if {[llength $excepted] > 0} {
    set lifted [get_ports $excepted]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set_input_delay 0 -clock $clock $lifted
        foreach port $lifted {
            foreach edge {rise fall} {
                set late [worst_end $name max -${edge}_from $port -to $clock]
                set value [expr {$late eq "" ? "none" : [figure [expr {$period - [get_property $late slack]}]]}]
                puts $stream "setup_lifted [get_full_name $port] $name $edge $value"
            }
        }
        unset_input_delay -clock $clock $lifted
    }
}
puts "arc_compare: inputs under a path exception: [expr {[llength $excepted] ? [join $excepted {, }] : {none}}]"

# The models write clock-to-output without the derate, so it is timed again
# with none.
unset_timing_derate
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    output_figures $stream [get_name $clock] ""
    unset_output_delay -clock $clock $outputs
}
close $stream
file rename -force $::env(ARC_FLAT).partial $::env(ARC_FLAT)
puts "arc_compare: [llength $inputs] inputs and [llength $outputs] outputs timed flat, figures in $::env(ARC_FLAT)"
