# ============================================================================
# grt.tcl : global routing and repair on the routed estimate
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

read_corner_stage $results_dir/8_repair.odb
source $results_dir/2_floorplan_plan.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer share} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $reports_dir/9_grt_congestion.rpt -verbose
write_guides $results_dir/9_grt.guide

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_slack $reports_dir/9_grt_corners_before.rpt

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_enable_tree scan_en
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $repair_hold_margin
repair_shift_hold -global_routing $repair_hold_margin
repair_clock_slew $repair_clock_slew_aim [concat $cts_buffers $cts_root_buffer] \
    $repair_clock_slew_rounds -global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/9_grt_congestion_after.rpt
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_unconstrained_after_tree
report_corner_slack   $reports_dir/9_grt_corners.rpt
report_clock_slack    $reports_dir/9_grt_clocks.rpt
report_worst_paths    $reports_dir/9_grt_paths.rpt $timing_path_count
report_clock_arrivals $reports_dir/9_grt_arrivals.rpt
report_clock_slew     $reports_dir/9_grt_clock_slew.rpt $cts_slew_limit
report_vt_mix         $reports_dir/9_grt_vt.rpt
report_design_area    > $reports_dir/9_grt_area.rpt
check_vt_share        $reports_dir/9_grt_vt.rpt $vt_slvt_max

write_stage 9_grt
write_def $results_dir/9_grt.def
