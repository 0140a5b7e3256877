# ============================================================================
# bin_input.sdc : bin pair input from the equalizer
# ============================================================================
# The equalizer abuts the west edge. Delays count from the mean arrival of
# core_clk at the registers (core_edge).

set bin_inputs [get_ports {bin_valid bin_start bin_data*}]

set_input_delay {*}$core_edge -max 400 $bin_inputs
set_input_delay {*}$core_edge -min   0 $bin_inputs
