include = "signoff/fme_lane_1200.limits.toml"
name = "fme_lane_1200"
design = "designs/fme_lane_1200.json"

[files]
synth = "build/flow/lane_1200/synth/fme_lane.v"
def = "build/flow/lane_1200/results/asap7/fme_lane/base/6_final.def"
gds = "build/flow/lane_1200/results/asap7/fme_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/grade_1200.sdc", "flow/constraints/fme_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fme_lane_shift.sdc"]

# Every lane port has 60% of its clock period outside the lane, both ways.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# A 40-row quarter pass exists only with two filter groups, whose candidates can differ
# in iy. At the released width of 8 a pass holds one candidate, so delay is always 0.
[[coverage.exclude]]
module = "fme_sequencer"
text = ["pass.count = pass.delay ? 6'd40 : 6'd39;", "pass.fill = pass.delay ? 6'd8 : 6'd7;"]
reason = "the 40-row pass of two filter groups with different iy cannot occur at FILTER_WIDTH = 8"
