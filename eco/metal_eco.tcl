# ============================================================================
# metal_eco.tcl : spare edits and incremental routing of revision B
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source eco/metal_edit.tcl

set work $::env(METAL_WORK)

read_corner_stage $::env(METAL_START)/final.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]

# Every instance with its master, place and orientation
proc placements {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $places]
}
set places_before [placements]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental
source $work/edits.tcl

# The wires of every net whose pins changed go, the tie nets of the used
# groups included, and only those.
set touched [lsort -unique $::metal_touched_nets]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "metal: [llength $touched] nets to route again: [join $touched {, }]"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# METAL_ROUTE_OPTIONS holds the router's own options that keep it from
# adding cells, since a metal-only change can add no diode or repeater. A pin
# without an access point (DRT-1231) on a net that was not touched is met by
# routing that net again too, once.
set route_options [expr {[info exists ::env(METAL_ROUTE_OPTIONS)] ? $::env(METAL_ROUTE_OPTIONS) : {}}]

proc route_touched {} {
    global reports_dir route_bottom_layer route_top_layer route_end_iterations route_options
    detailed_route -output_drc $reports_dir/metal_route_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_end_iterations -verbose 1 {*}$route_options
}

if {[catch route_touched message]} {
    if {![regexp {DRT-1231} $message]} {
        error $message
    }
    set blocked [regexp -all -inline {net (\S+)} $message]
    if {[llength $blocked] == 0} {
        error "metal: DRT-1231 names no net: $message"
    }
    foreach {match name} $blocked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "metal: $name routed again after DRT-1231"
    }
    route_touched
}
set antennas [check_antennas -report_file $reports_dir/metal_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
# A metal-only change keeps every instance, its master, place and orientation.
set places_after [placements]
if {$places_after ne $places_before} {
    set count 0
    foreach line $places_after {
        if {[lsearch -exact -sorted $places_before $line] < 0} {
            incr count
            puts "metal: changed instance: $line"
        }
    }
    error "metal: $count instances added, moved or changed by the edits or the router"
}
puts "metal: [llength $places_after] instances as in the start, $antennas antenna violations"

write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v
