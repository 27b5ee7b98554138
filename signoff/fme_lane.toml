include = "signoff/fme_lane.limits.toml"
design = "designs/fme_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
