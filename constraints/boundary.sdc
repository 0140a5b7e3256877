# ============================================================================
# boundary.sdc : drivers and loads of every port
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load  5 [all_outputs]
set_load 10 [get_ports {phase_valid phase_x* phase_y*}]
