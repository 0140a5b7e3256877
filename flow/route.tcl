# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

read_corner_stage $results_dir/9_grt.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports_dir/10_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iterations -verbose 1

check_antennas -report_file $reports_dir/10_route_antennas.rpt

write_stage 10_route
