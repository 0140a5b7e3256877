# ============================================================================
# metal_eco.tcl : spare edits and incremental routing of revision B
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source eco/settings.tcl
source eco/metal_edit.tcl

set work $::env(METAL_WORK)

read_corner_stage $::env(METAL_START)/final.odb

# The global route of the touched nets stays at or below metal_top_layer, so
# that the layers above keep their masks. The detailed router keeps the
# design's range: limited below the layers of the existing wires, it counts
# their stacked vias as fixed shapes and fails their spacing.
set metal_top [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : $metal_top_layer}]
set metal_keep [expr {[info exists ::env(METAL_KEEP_WIRES)] ? $::env(METAL_KEEP_WIRES) : $metal_keep_wires}]
set_routing_layers -signal $route_bottom_layer-$metal_top -clock $route_clock_layers
puts "metal: routing on $route_bottom_layer to $metal_top, wires of nets that only gain pins kept: $metal_keep"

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

# A net that lost a pin, such as a tie net of a used group or the net that a
# join point leaves, has its wire removed and is routed again whole, since
# its old wire still reaches that pin. A net that only gained pins keeps its
# wire when metal_keep_wires is set, and the router adds the new branches.
set touched [lsort -unique $::metal_touched_nets]
set left {}
foreach edit $::metal_undo {
    if {[lindex $edit 0] eq "pin" && [lindex $edit 3] ne ""} {
        lappend left [lindex $edit 3]
    }
}
set left [lsort -unique $left]
set rerouted {}
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {$metal_keep && [lsearch -exact $left $name] < 0} {
        lappend kept $name
        continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
}
global_route -end_incremental
puts "metal: [llength $touched] touched nets"
puts "metal: [llength $rerouted] routed again whole: [join $rerouted {, }]"
puts "metal: [llength $kept] keep their wires and gain branches: [join $kept {, }]"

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
