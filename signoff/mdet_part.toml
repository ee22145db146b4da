include = "signoff/mdet_part.limits.toml"
design = "designs/mdet_part.json"

[files]
synth = "build/synth/mdet_part/mdet_part.v"
def = "build/mdet_part/final/mdet_part.def"
gds = "build/mdet_part/final/mdet_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdet_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_part.sdc"]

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
