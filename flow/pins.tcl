# ============================================================================
# pins.tcl : ports on their edges and layers
# ============================================================================
# The places come from flow/pins.py. The keep-out is free of pins already,
# since no group reaches it.

source $results_dir/2_floorplan_pins.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
