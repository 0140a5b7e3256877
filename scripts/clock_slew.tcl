# ============================================================================
# clock_slew.tcl : slew at every clock-tree pin, one corner and mode
# ============================================================================
# The layout, views, corner and mode come in the SLEW_* environment
# variables. An empty SLEW_SPEF estimates the wires from the placement.

set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_def $::env(SLEW_DEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# The limit is taken from the constraints as the timer read them.
set written [file rootname $::env(SLEW_REPORT)].sdc
write_sdc $written
set limits {}
set listing [open $written]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^set_max_transition\s+([^\[]*)} $line -> options] && [lsearch -exact $options -clock_path] >= 0} {
        foreach word $options {
            if {[string is double -strict $word]} {
                lappend limits $word
                break
            }
        }
    }
}
close $listing
if {[llength $limits] == 0} {
    error "clock slew: the constraints set no clock-path transition limit"
}
set limit [tcl::mathfunc::min {*}$limits]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(SLEW_SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $::env(SLEW_SPEF)
    set parasitics "extracted ([file tail $::env(SLEW_SPEF)])"
}

# ----------------------------------------------------------------------------
# Clock-tree pins
# ----------------------------------------------------------------------------
# Every pin that the timer counts in a clock network: the tree's buffers,
# inverters, gates and muxes, and the clock pins of registers and macros.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
    }
}

# The spare registers' clocks are tied low by their groups' TIELO cells, as
# the layout check confirms, so they are set aside and counted.
set faults {}
set sinks {}
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} {
        incr spare_clocks
    } else {
        lappend sinks $pin
    }
}
puts "clock slew: $spare_clocks spare register clock pins, tied low, set aside"
set off_tree 0
foreach pin $sinks {
    if {![sta::is_clock $pin]} {
        incr off_tree
        if {$off_tree == 1} {
            lappend faults "clock pin [get_full_name $pin] is on no clock network"
        }
    }
}
if {$off_tree > 1} {
    lappend faults "[expr {$off_tree - 1}] more register or macro clock pins on no clock network"
}
if {[llength $tree_pins] < [llength $sinks]} {
    lappend faults "[llength $tree_pins] clock network pins for [llength $sinks] clock pins"
}

# With extracted parasitics every net of the tree must be annotated.
if {$::env(SLEW_SPEF) ne ""} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated 0
    foreach line [split $annotation "\n"] {
        set word [lindex [split [string trim $line]] 0]
        if {$word eq "" || $word eq "Found"} {
            continue
        }
        set pin [get_pins -quiet $word]
        if {[llength $pin] == 1 && [sta::is_clock $pin]} {
            incr unannotated
        }
    }
    if {$unannotated > 0} {
        lappend faults "$unannotated clock tree drivers without parasitics"
    }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
set rows {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend rows [list [get_property $source slew_max] [get_full_name $source] port]
    }
}
foreach pin $tree_pins {
    set cell [get_cells -of_objects $pin]
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin] [get_property $cell ref_name]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over_count 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr over_count
    }
}

set report [open $::env(SLEW_REPORT) w]
puts $report [format "mode %s, corner %s, parasitics %s" $mode $corner $parasitics]
puts $report [format "limit %.1f ps from the constraints; %d clock network pins and %d clock sources" \
    $limit [llength $tree_pins] [expr {[llength $rows] - [llength $tree_pins]}]]
puts $report [format "%-60s %-26s %9s" pin cell "slew (ps)"]
foreach row [lrange $rows 0 [expr {max(19, $over_count - 1)}]] {
    lassign $row slew name cell
    puts $report [format "%-60s %-26s %9.1f%s" $name $cell $slew [expr {$slew > $limit ? "  over" : ""}]]
}

# Macro clock pins
set macro_rows {}
foreach row $rows {
    if {[string match fake* [lindex $row 2]]} {
        lappend macro_rows $row
    }
}
puts $report ""
puts $report [format "macro clock pins: %d" [llength $macro_rows]]
foreach row $macro_rows {
    lassign $row slew name cell
    puts $report [format "%-60s %-26s %9.1f%s" $name $cell $slew [expr {$slew > $limit ? "  over" : ""}]]
}
close $report

if {[llength $macro_rows] > 0} {
    set worst_macro [lindex $macro_rows 0]
    puts [format "clock slew %-5s %s: macro clock pins worst %.1f ps at %s, %d pins" \
        $mode $corner [lindex $worst_macro 0] [lindex $worst_macro 1] [llength $macro_rows]]
}

set worst [lindex $rows 0]
puts [format "clock slew %-5s %s: worst %.1f ps at %s (%s), %d of %d pins over %.1f ps" \
    $mode $corner [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $over_count [llength $rows] $limit]
if {$over_count > 0} {
    lappend faults "$over_count clock pins over [format %.1f $limit] ps, worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
}
if {[llength $faults] > 0} {
    error "clock slew $mode $corner: [join $faults {; }]"
}
