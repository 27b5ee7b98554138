include = "signoff/fme_top.limits.toml"
name = "fme_top_metal"
design = "designs/fme_top_metal.json"

# Release 1.3: the release 1.2 ECO top with the last-word flag in bit 62 of every result
# word, made on its routed database from spare cells and signal wiring only.
[files]
synth = "build/metal/synth/fme_top.v"
def = "build/flow/top/results/asap7/fme_top/metal/6_final.def"
gds = "build/flow/top/results/asap7/fme_top/metal/6_final.gds"

# The change keeps every cell and the clock tree, and opens only the masks that its
# routes need (V1 to M4). res_data[62]'s register already stands on the word clock's
# leaf net and in a scan chain, so no spare flop is used and nothing joins the tree.
[frozen]
start = "build/flow/top/results/asap7/fme_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["net1", "SPARE_g7_lo0", "last_word_data", "net3444", "u_result_fmt._0690_"]
reason = """the five nets whose pins change gain, move or lose a V1 cut at a cell pin, and this check counts \
each V1 cut with M1; every such cut's M1 enclosure lies inside the cell's M1 pin, and no net has an M1 wire, so \
the M1 mask stays as it was, which the layer-by-layer comparison of the two GDS streams shows (names as the \
check prints them on the release 1.4 base; the nets are rerouted on M2 to M4)"""

# METAL-ONLY TARGETS
# From the plan, in the specification's section on release 1.3: the five nets whose pins
# change are the register's old tie net, its new data net, the spare group's tie net, and
# the reset and last-word nets that gain a spare input.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

[[mode]]
name = "func"
sdc = ["flow/constraints/fme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fme_top_shift.sdc"]

# Scan ports carry no data in the functional mode, which gives them 10% outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Shift mode gives every port 60% of its clock period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_fifo.write_gray*", "u_ref_fifo.read_gray*"]
reason = "Gray-coded pointers of the reference FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_ref_fifo.g_entry*"]
reason = "FIFO entries, read only after the synchronized write pointer has passed them"

# This entry stands ahead of the reset entry, which would otherwise take its crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.stage2*"]
to = ["u_fabric_state.*"]
reason = "fabric reset level seen by the job logic"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "u_core_reset.stage2*", "u_fabric_reset.stage2*"]
modes = ["func"]
reason = "asynchronous resets, released through fme_reset_sync in each domain"

[[macro]]
name = "fme_lane"
lef = "build/flow/lane/views/fme_lane.lef"
gds = "build/flow/lane/results/asap7/fme_lane/base/6_final.gds"
lib = { slow = "build/flow/lane/views/fme_lane_slow.lib", typical = "build/flow/lane/views/fme_lane_typical.lib", fast = "build/flow/lane/views/fme_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The lanes' RTL runs inside the top's bench. A 40-row quarter pass exists only with two
# filter groups, whose candidates can differ in iy; at the released width of 8 a pass
# holds one candidate, so delay is always 0.
[[coverage.exclude]]
module = "fme_sequencer"
text = ["pass.count = pass.delay ? 6'd40 : 6'd39;", "pass.fill = pass.delay ? 6'd8 : 6'd7;"]
reason = "the 40-row pass of two filter groups with different iy cannot occur at FILTER_WIDTH = 8"

# POWER
# Release 1.4's power recovery (specification, Release 1.4: power recovery): the engine,
# with each lane at the lane's own run's figure, at most 202.4 mW on the workload at the
# typical corner, 10% below release 1.3.
[[goal]]
figure = "power_mw"
max = 202.4
