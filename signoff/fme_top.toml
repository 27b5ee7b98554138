include = "signoff/fme_top.limits.toml"
design = "designs/fme_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
