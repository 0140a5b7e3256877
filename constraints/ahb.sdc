# ============================================================================
# ahb.sdc : AHB-Lite slave on hclk
# ============================================================================
# Delays count from the mean arrival of hclk at the registers (hclk_edge).
# hreadyout, hresp and hrdata come from registers, so no path runs from an
# input to an output.

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay  {*}$hclk_edge -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_edge -min    0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1000 $ahb_outputs
set_output_delay {*}$hclk_edge -min    0 $ahb_outputs
