include = "signoff/mdet_part.limits.toml"
design = "designs/mdet_part.json"

[files]
synth = "build/synth/mdet_part/mdet_part.v"
def = "build/mdet_part/final/mdet_part.def"
gds = "build/mdet_part/final/mdet_part.gds"

# Partition port budgets, from the spine wiring of the top (derived in the
# partition SDC); the top's flat timing rebudgets them once.
[[timing.port]]
name = ["gram_*", "re_*", "det_*"]
modes = ["func"]
input_ns = [0.04, 0.22]
output_ns = [0.0, 0.14]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
