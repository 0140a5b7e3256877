# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk     [get_ports hresetn]

# core_rst_n is asynchronous to both clocks. It reaches the first stages of
# its synchronizers on core_clk and hclk, and in test_mode the synchronous
# resets behind the bypass, which the tester holds steady. Every path from it
# is bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# core_rst_n is asynchronous to both clocks, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# hresetn is asynchronous to hclk. It reaches the first stage of its
# synchronizer, and in test_mode the synchronous resets behind the bypass,
# which the tester holds steady. Every path from it is bounded to one hclk
# period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]

# hresetn is asynchronous to hclk, so it has no hold check.
set_false_path -hold -from [get_ports hresetn]
