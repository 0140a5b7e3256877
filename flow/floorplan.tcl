# ============================================================================
# floorplan.tcl : outline, keep-out, macros and scan flops
# ============================================================================

source flow/common.tcl

read_views
read_libraries
read_verilog $results_dir/1_synth.v
link_design $design_top

source $results_dir/2_floorplan_plan.tcl

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------
# The core fills the die, so the macros sit flush with the core edge.
initialize_floorplan -site $fp_site \
    -die_area  [list 0 0 $plan_width $plan_height] \
    -core_area [list 0 0 $plan_width $plan_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach {path master orient x y} $plan_macros {
    set found [find_instances $master $path]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master under $path, expected one"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------------------
# Keep-out and narrow slots
# ----------------------------------------------------------------------------
# The corner is kept for the die's process and thermal monitor, so it holds no
# cells, pins, wires or straps on any layer.
create_blockage -region $plan_keepout
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $plan_keepout -layer [$layer getName]
    }
}
create_blockage -region $plan_slot

# cut_rows clears rows around macros only, so the rows under the keep-out and
# the slot are cut back here.
proc cut_rows_in_box {box} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1 || [$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} {
            continue
        }
        set site   [$row getSite]
        set step   [$row getSpacing]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        set row_y  [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
        set east_sites [expr {($row_x1 - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo
cut_rows_in_box $plan_keepout
cut_rows_in_box $plan_slot

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# The constraints name registers, so they are read once the scan flops have
# taken their places.
read_constraints

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/pins.tcl

write_stage 2_floorplan
report_design_area
