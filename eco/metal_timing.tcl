# ============================================================================
# metal_timing.tcl : slack of the revision B points and of trial plans
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
source eco/metal_edit.tcl

read_corner_stage $::env(METAL_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_SPEF)
}
report_corner_slack $::env(METAL_SUMMARY)

proc item_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            return $pin
        }
    }
    error "metal: no pin $pin_name on $inst_name"
}

proc item_path {kind pin delay corner} {
    set side [expr {$kind eq "endpoint" ? "-to" : "-through"}]
    set paths [find_timing_paths $side $pin -path_delay $delay -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {none none}
    }
    set path [lindex $paths 0]
    return [list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# One line an item: label, kind, instance, pin, then setup at the slow
# corner, hold at the fast one, setup at the fast one and hold at the slow
# one, and the endpoint of the setup path at the slow corner
proc write_items {out label} {
    global items
    foreach item $items {
        lassign $item kind inst_name pin_name
        set pin [item_pin $inst_name $pin_name]
        set values {}
        set endpoint none
        foreach {delay corner} {max slow min fast max fast min slow} {
            lassign [item_path $kind $pin $delay $corner] slack end
            lappend values $slack
            if {$endpoint eq "none"} {
                set endpoint $end
            }
        }
        puts $out [join [concat [list $label $kind $inst_name $pin_name] $values [list $endpoint]] "\t"]
    }
}

set items {}
set listing [open $::env(METAL_ITEMS)]
foreach line [split [read $listing] "\n"] {
    if {$line ne ""} {
        lappend items [split $line "\t"]
    }
}
close $listing

set out [open $::env(METAL_OUT) w]
puts $out "# label kind instance pin: setup slow, hold fast, setup fast, hold slow (ps)"
write_items $out spef

# ----------------------------------------------------------------------------
# Trial plans
# ----------------------------------------------------------------------------
# Each plan is timed on estimated wires against the same estimate of the
# start, and then taken back.
if {[info exists ::env(METAL_TRIALS)] && $::env(METAL_TRIALS) ne ""} {
    estimate_parasitics -placement
    write_items $out estimate
    set listing [open $::env(METAL_TRIALS)]
    set trials [split [string trim [read $listing]] "\n"]
    close $listing
    set index 0
    foreach trial $trials {
        source $trial
        estimate_parasitics -placement
        write_items $out plan_$index
        metal_take_back
        incr index
    }
}
close $out
