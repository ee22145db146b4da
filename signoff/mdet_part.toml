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

# Crossings between clk and ring_clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.enable", "u_ring_node.g_part_ring_map.lambda", "u_ring_node.request"]
reason = "the handshake's request and acknowledge and the static enable, each bit through its own sync_2ff; lambda's bits also pass their own sync_2ff, but the core's copy takes them only during a core reset and for 63 cycles after it, while no correction starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data"]
to = ["u_ring_node.payload"]
reason = "read data is held in the core domain until the synchronized acknowledge loads it into the frame"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_lambda"]
to = ["u_ring_node.core_read_data", "u_ring_node.errors", "u_ring_node.core_lambda"]
reason = "address, write data and the lambda flag are held in the ring domain while the synchronized request qualifies them in the core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage_n"]
reason = "the ring reset pin enters its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage_n"]
reason = "the core's synchronized reset enters the ring node's synchronizer, which answers core accesses during a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage_n"]
reason = "the core reset pin enters its reset synchronizer. The scan-mode bypass is one OA22 that synthesis keeps whole, so case analysis on scan_mode removes the pin's arc through it in function mode"

# Own checks, each on a damaged copy of its input. Every command runs its
# check once on the build as it stands and makes nothing first.
[[fault]]
name = "floorplan_pin_on_wrong_edge"
build = "sed -i -f tests/cases/floorplan_bad/move_pin.sed build/mdet_part/place/mdet_part.def"
command = "make run-floorplan-part"
says = "det_valid: not on the east edge"
needs = ["build/mdet_part/place/mdet_part.def"]
release = true

[[fault]]
name = "scan_input_tied"
build = "sed -i -f tests/cases/checks/tie_scan_in.sed build/mdet_part/final/mdet_part.v"
command = "make run-scan-part"
says = "FAIL chain 3"
needs = ["build/mdet_part/final/mdet_part.v", "build/mdet_part/stitch/chains.rpt"]
release = true

[[fault]]
name = "placed_cells_all_slvt"
build = "sed -i -f tests/cases/checks/all_slvt.sed build/mdet_part/place/mdet_part.def"
command = "make run-vt-part"
says = "mdet_part.def: SLVT 100.00 %"
needs = ["build/synth/mdet_part/mdet_part.v", "build/mdet_part/place/mdet_part.def"]
release = true

[[fault]]
name = "component_list_cut"
build = "sed -i -f tests/cases/checks/cut_components.sed build/mdet_part/place/mdet_part.def"
command = "make run-vt-part"
says = "cannot read 'PINS"
needs = ["build/synth/mdet_part/mdet_part.v", "build/mdet_part/place/mdet_part.def"]
release = true

[[fault]]
name = "det_valid_without_reset"
build = "sed -i -f tests/cases/checks/det_valid_no_reset.sed rtl/det_output.sv"
command = "make run-reset-part"
says = "mdet_part det_valid: X or Z"
