# CCKRX sign-off configuration: one flat level
include = "signoff/cckrx.limits.toml"
design = "design.json"

# A whole run on this design takes tens of minutes per tool.
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/cckrx.v"
def = "build/final/cckrx.def"
gds = "build/final/cckrx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
