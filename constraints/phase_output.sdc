# ============================================================================
# phase_output.sdc : interpolator phase words
# ============================================================================
# The interpolators sit farther off than the equalizer, so the output budget
# is the larger one.

set phase_outputs [get_ports {phase_valid phase_x* phase_y*}]

set_output_delay {*}$core_edge -max 445 $phase_outputs
set_output_delay {*}$core_edge -min   0 $phase_outputs
