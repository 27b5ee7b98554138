kind = "block"
kit = "asap7"
cells = 56000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.6
macro_mw.fakeram7_128x64 = 1.4

# THROUGHPUT
[[goal]]
figure = "block_cycles_at_width_16"
value = "bench_block_cycles * bench_filter_width / 16"
max = 1600

# OUTLINE
# Fixed at the RTL freeze: 162.11 x 119.07 um from 53% partition utilization.
[[goal]]
figure = "die_area_um2"
max = 19400
