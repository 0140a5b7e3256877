# ============================================================================
# corners.tcl : slow and fast corners for the stages after the tree
# ============================================================================
# Setup is repaired at the slow corner and hold at the fast one. The macros
# have one typical view, which serves both corners under its own derate.

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LAYOUT_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# The tree is built, so the constraints are read with propagated clocks and
# port budgets that count from the mean register arrival.
proc read_corner_stage {odb} {
    global cts_wire_layer
    read_corner_libraries
    read_db $odb
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer $cts_wire_layer
}

# Once the port budgets count from a register pin, the timer lists an input
# that nothing reads (ahb_htrans[0]) as an unconstrained endpoint, although
# no path starts there. Such ports are set aside; any other endpoint stops
# the stage.
proc check_unconstrained_after_tree {} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints
    }
    set block [ord::get_db_block]
    set open  {}
    set unread {}
    set listing 0
    foreach line [split $messages "\n"] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
                && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            lappend unread $name
        } else {
            lappend open $name
        }
    }
    if {[llength $open] > 0} {
        puts -nonewline $messages
        error "timing: [llength $open] unconstrained endpoints, first [lindex $open 0]"
    }
    puts "timing: no unconstrained endpoint, unread inputs set aside: [join $unread {, }]"
}

# The enable is held by case analysis in the functional mode, so timing
# repair there takes its tree for a constant net and may strip buffers from
# it, while the pins still see a real edge when scan starts and stops. The limits of its nets
# are repaired with the case analysis lifted, and the constraints are then
# read again.
proc repair_enable_tree {port} {
    global repair_slew_margin repair_cap_margin cts_wire_layer
    unset_case_analysis [get_ports $port]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    read_constraints
    set_wire_rc -clock -layer $cts_wire_layer
}

# Only the shift mode times scan_en, to the SE pins and the clock gates' test
# enables, and its tree is shorter than the clock's latency spread. Hold is
# repaired once more with the shift mode's constraints, in which every other
# path has the functional delays or a 10 ns period, and the functional ones
# are then read again. Only the ends that miss the margin are repaired: the
# functional repair has already padded the rest, and padding them again took
# the fast grade's lanes region to its density limit.
proc repair_shift_hold {parasitics margin} {
    global cts_wire_layer
    read_checked_sdc $::env(SDC_SHIFT)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $margin -hold_missed_only
    read_constraints
    set_wire_rc -clock -layer $cts_wire_layer
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_corner_slack {file} {
    set out [open $file w]
    puts $out [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        puts $out [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $out
}

# SLVT is left to timing repair, up to a share of the cells.
proc check_vt_share {file limit} {
    set counts [dict create]
    set total  0
    set in     [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(LVT|RVT|SLVT|other)\s+(\d+)} $line -> flavour count]} {
            dict set counts $flavour $count
            incr total $count
        }
    }
    close $in
    if {$total == 0 || ![dict exists $counts SLVT]} {
        error "vt: no cell counts in $file"
    }
    set share [expr {100.0 * [dict get $counts SLVT] / $total}]
    if {$share > $limit} {
        error [format "vt: SLVT is %.1f%% of cells, over %.1f%%" $share $limit]
    }
    puts [format "vt: SLVT is %.1f%% of cells, limit %.1f%%" $share $limit]
}
