kind = "block"
kit = "asap7"
cells = 56000

# CLOCKS
# The 1.2 GHz speed grade of the lane. Scan shift and the uncertainties stay as in
# the 1.06 GHz grade.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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

# MACRO POWER
# Full access at 1.2 GHz: 2.6 and 1.4 mW at 1.06 GHz scaled with the clock.
[power]
macro_mw.fakeram_256x64 = 2.95
macro_mw.fakeram7_128x64 = 1.59

# THROUGHPUT
[[goal]]
figure = "block_cycles_at_width_16"
value = "bench_block_cycles * bench_filter_width / 16"
max = 1600

# OUTLINE
# The 1.06 GHz grade's die of 162.11 x 119.07 um, so the top keeps its floorplan.
# The bounds allow only the rounding of the stated size.
[[goal]]
figure = "die_area_um2"
max = 19400

[[goal]]
figure = "die_width_um"
min = 162.10
max = 162.12

[[goal]]
figure = "die_height_um"
min = 119.06
max = 119.08
