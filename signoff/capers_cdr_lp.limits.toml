# Capers-CDR low-power derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                # static drop on each rail

# core_clk: 1.125 GHz at the slow corner; hclk: 400 MHz; scan shift: 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets in the functional mode
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0   # estimate for IR analysis
macro_mw.fakeram7_64x256 = 5.0     # estimate for IR analysis

# one bin pair a cycle: a 64-pair block in 64 cycles, sustained
[[goal]]
figure = "bench_block_cycles"
min = 64
max = 64

# loop latency: 170 cycles at two passes, plus 64 for each further pass
[[goal]]
figure = "loop_latency_over_passes"
value = "bench_loop_latency_cycles - 64 * bench_search_passes"
max = 42

# compact outline: 1.6:1 from 62% of the free area, keep-out of the released size
[[goal]]
figure = "die_area_um2"
max = 16150

# low-power derivative: workload power at the typical corner
[[goal]]
figure = "power_mw"
max = 64.0
