# The bump feed points are written by the top's floorplan stage
include = ["signoff/mdet_top.limits.toml", "build/mdet_top/floorplan/power_sources.toml"]
patience = 3
design = "designs/mdet_top.json"

[files]
synth = "build/synth/mdet_top/mdet_top.v"
def = "build/mdet_top/final/mdet_top.def"
gds = "build/mdet_top/final/mdet_top.gds"

# Scan links in function mode: half of each clock's period on either side
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "mdet_part"
lef = "build/mdet_part/final/mdet_part.lef"
gds = "build/mdet_part/final/mdet_part.gds"
lib = { slow = "build/mdet_part/final/mdet_part_SS.lib", typical = "build/mdet_part/final/mdet_part_TT.lib", fast = "build/mdet_part/final/mdet_part_FF.lib" }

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
