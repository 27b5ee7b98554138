include = "signoff/fme_top.limits.toml"
name = "fme_top"
design = "designs/fme_top_1060.json"

[files]
synth = "build/flow/top/synth/fme_top.v"
def = "build/flow/top/results/asap7/fme_top/base/6_final.def"
gds = "build/flow/top/results/asap7/fme_top/base/6_final.gds"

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
reason = "FIFO entries, read only after the synchronized write pointer has passed them; a fabric reset clears them under the reader, and any window holding a beat read before the core side has synchronized that reset is flushed before the dispatcher can take it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.stage2*"]
to = ["u_fabric_state.*"]
reason = "fabric reset level, the core side's only view of a fabric reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "u_core_reset.stage2*"]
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
