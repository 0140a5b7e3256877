# ============================================================================
# dpl.tcl : design repair, detailed placement and slow-corner timing
# ============================================================================

source flow/common.tcl
source flow/reports.tcl

read_stage $results_dir/5_scan.odb
source $results_dir/2_floorplan_plan.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_supply_grid

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_unconstrained
report_clock_slack    $reports_dir/6_dpl_clocks.rpt
report_worst_paths    $reports_dir/6_dpl_paths.rpt $timing_path_count
report_vt_mix         $reports_dir/6_dpl_vt.rpt
report_region_density $reports_dir/6_dpl_regions.rpt $plan_regions
report_design_area    > $reports_dir/6_dpl_area.rpt

write_stage 6_dpl
write_def $results_dir/6_dpl.def
write_verilog $results_dir/6_dpl.v
