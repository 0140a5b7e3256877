# ============================================================================
# gpl.tcl : timing-driven global placement
# ============================================================================

source flow/common.tcl

read_stage $results_dir/3_spares.odb
source $results_dir/2_floorplan_plan.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The control region gains port and hold buffers after placement, all of
# them at the AHB pins. A partial blockage caps it at gpl_control_density for
# global placement only, so that they find room under the region ceiling.
set control_box [dict get $plan_regions control]
set control_blockage [create_blockage -region $control_box \
    -max_density [expr {100.0 * $gpl_control_density / $gpl_density}]]

global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

odb::dbBlockage_destroy $control_blockage

estimate_parasitics -placement
report_worst_slack -max > $reports_dir/4_gpl_slack.rpt
report_tns             >> $reports_dir/4_gpl_slack.rpt

write_stage 4_gpl
