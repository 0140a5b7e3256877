# ============================================================================
# crossings.sdc : handshakes between core_clk and hclk
# ============================================================================
# The clocks are asynchronous, and every path between them ends at the first
# stage of a synchronizer or at a register that samples held data.

# ----------------------------------------------------------------------------
# Toggle synchronizers
# ----------------------------------------------------------------------------

set core_sync_first [clocked_inputs core_clk *u_sync_*.stage1*]
set hclk_sync_first [clocked_inputs hclk *u_sync_*.stage1*]

# A request toggle from hclk is resolved by the synchronizer, so its path to
# the first stage is bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_first

# A toggle from hclk is asynchronous to the first stage, so it has no hold check.
set_false_path -hold -from [get_clocks hclk] -to $core_sync_first

# A toggle from core_clk is resolved by the synchronizer, so its path to the
# first stage is bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_sync_first

# A toggle from core_clk is asynchronous to the first stage, so it has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $hclk_sync_first

# ----------------------------------------------------------------------------
# Held data
# ----------------------------------------------------------------------------
# The receiving side samples the data at least two of its own edges after the
# request reaches the first stage, so a bound of one receiving period keeps
# the data settled before it is sampled.

set set_registers    [clocked_registers hclk     u_regs.set_q*]
set commit_registers [clocked_registers hclk     u_regs.commit_q*]
set snap_registers   [clocked_registers core_clk u_cdc.snap_q*]

# The configuration set is held on hclk until the core acknowledges it.
set_max_delay $core_period -ignore_clock_latency -from $set_registers -to [get_clocks core_clk]

# The configuration set is held on hclk while the core samples it, so it has no hold check.
set_false_path -hold -from $set_registers -to [get_clocks core_clk]

# The commit register is held on hclk until the core acknowledges it.
set_max_delay $core_period -ignore_clock_latency -from $commit_registers -to [get_clocks core_clk]

# The commit register is held on hclk while the core samples it, so it has no hold check.
set_false_path -hold -from $commit_registers -to [get_clocks core_clk]

# The status snapshot is held on core_clk until hclk acknowledges it.
set_max_delay $hclk_period -ignore_clock_latency -from $snap_registers -to [get_clocks hclk]

# The status snapshot is held on core_clk while hclk samples it, so it has no hold check.
set_false_path -hold -from $snap_registers -to [get_clocks hclk]
