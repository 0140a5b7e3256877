# ============================================================================
# repair.tcl : setup and hold repair after the clock tree
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

read_corner_stage $results_dir/7_cts.odb
source $results_dir/2_floorplan_plan.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Limits, setup at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own at its pin.
buffer_ports -inputs -outputs -buffer_cell $repair_port_buffer

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

repair_timing -setup -setup_margin $repair_setup_margin
repair_enable_tree scan_en
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin
repair_shift_hold -placement $repair_hold_margin
repair_clock_slew $repair_clock_slew_aim [concat $cts_buffers $cts_root_buffer] \
    $repair_clock_slew_rounds -placement

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_unconstrained_after_tree
report_corner_slack   $reports_dir/8_repair_corners.rpt
report_clock_slack    $reports_dir/8_repair_clocks.rpt
report_worst_paths    $reports_dir/8_repair_paths.rpt $timing_path_count
report_clock_arrivals $reports_dir/8_repair_arrivals.rpt
report_clock_slew     $reports_dir/8_repair_clock_slew.rpt $cts_slew_limit
report_vt_mix         $reports_dir/8_repair_vt.rpt
report_region_density $reports_dir/8_repair_regions.rpt $plan_regions
report_design_area    > $reports_dir/8_repair_area.rpt
check_vt_share        $reports_dir/8_repair_vt.rpt $vt_slvt_max

write_stage 8_repair
write_def $results_dir/8_repair.def
