kind = "block"
kit = "asap7"
cells = 34000

# CLOCKS
# The 1.2 GHz speed grade of the engine. The fabric clock, scan shift and every
# uncertainty stay as in the 1.06 GHz grade.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORT BUDGETS
# The encoder core's other blocks move to the same clock, so each core port keeps its
# share of the cycle: 400, 430 and 450 ps of 943 ps become 354, 380 and 398 ps of 833 ps.
# The reference stream stays on the fabric clock.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.398]
output_ns = [0.0, 0.398]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER
# Full access at 1.2 GHz: 2.6 mW at 1.06 GHz scaled with the clock.
[power]
macro_mw.fakeram_256x64 = 2.95

# THROUGHPUT
[[goal]]
figure = "ctu_cycles_at_width_16"
value = "bench_ctu_cycles * bench_filter_width / 16"
max = 1600

# OUTLINE
# The 1.06 GHz grade's die of 396.41 x 250.56 um, so the encoder core's floorplan
# takes either grade. The bounds allow only the rounding of the stated size.
[[goal]]
figure = "die_area_um2"
max = 99800

[[goal]]
figure = "die_width_um"
min = 396.40
max = 396.42

[[goal]]
figure = "die_height_um"
min = 250.55
max = 250.57
