# ============================================================================
# gpl.tcl : taps and timing-driven global placement
# ============================================================================

source flow/common.tcl

read_stage $results_dir/3_pdn.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

estimate_parasitics -placement
report_worst_slack -max > $reports_dir/4_gpl_slack.rpt
report_tns             >> $reports_dir/4_gpl_slack.rpt

write_stage 4_gpl
