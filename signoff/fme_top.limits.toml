kind = "block"
kit = "asap7"
cells = 34000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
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
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.6

# THROUGHPUT
[[goal]]
figure = "ctu_cycles_at_width_16"
value = "bench_ctu_cycles * bench_filter_width / 16"
max = 1600

# OUTLINE
# Fixed at the RTL freeze: 396.41 x 250.56 um, four lanes at 53% in a 2x2 array
# with the spine and the channel.
[[goal]]
figure = "die_area_um2"
max = 99800
