include = "signoff/mdet_top.limits.toml"
design = "designs/mdet_top.json"

[files]
synth = "build/synth/mdet_top/mdet_top.v"
def = "build/mdet_top/final/mdet_top.def"
gds = "build/mdet_top/final/mdet_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdet_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; function mode holds the scan controls low"
