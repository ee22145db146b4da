# The bump feed points, as the top's floorplan stage writes them
include = ["signoff/mdet_top.limits.toml", "signoff/mdet_top_power.toml"]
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
reason = "scan chains are stitched by the flow after global placement, through the top's flops between u_part7's scan outputs and the scan_out ports; function mode holds the scan controls low"

# Crossings between the core clock and the ring clock, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.enable", "u_ring_node.request"]
reason = "the handshake's request and acknowledge, and the static enable, each bit through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data"]
to = ["u_ring_node.payload"]
reason = "read data is held in the core domain until the synchronized acknowledge loads it into the frame"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
to = ["u_ring_node.core_read_data", "u_ring_node.errors"]
reason = "address and write data are held in the ring domain while the synchronized request qualifies them in the core"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage_n"]
reason = "the core's synchronized reset enters the ring node's synchronizer, which answers core accesses during a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_n"]
reason = "the core reset pin enters the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage_n"]
reason = "the ring reset pin enters the top's ring reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each instance takes both reset pins into reset synchronizers of its own, whose crossings the partition's own sign-off judges"

# Own checks, each on a damaged copy of its input. Every command runs its
# check once on the build as it stands and makes nothing first. The flat
# timing and budget faults need the flat run of this build (make flat-timing).
[[fault]]
name = "partition_off_grid"
build = "sed -i -f tests/cases/top_floorplan_bad/shift_partition.sed build/mdet_top/place/mdet_top.def"
command = "make run-top-floorplan"
says = "u_part5-u_part6"
needs = ["build/mdet_top/place/mdet_top.def", "build/mdet_part/final/mdet_part.lef"]
release = true

[[fault]]
name = "scan_link_cut"
build = "sed -i -f tests/cases/checks/cut_part_link.sed build/mdet_top/final/mdet_top.v"
command = "make run-scan-top"
says = "netlist trace: after u_part3/"
needs = ["build/mdet_top/final/mdet_top.v", "build/mdet_top/stitch/chains.rpt", "build/mdet_part/final/mdet_part.v", "build/mdet_part/stitch/chains.rpt"]
release = true

[[fault]]
name = "placed_cells_all_slvt"
build = "sed -i -f tests/cases/checks/all_slvt.sed build/mdet_top/place/mdet_top.def"
command = "make run-vt-top"
says = "mdet_top.def: SLVT 100.00 %"
needs = ["build/synth/mdet_top/mdet_top.v", "build/mdet_top/place/mdet_top.def", "build/mdet_part/place/mdet_part.def"]
release = true

[[fault]]
name = "det_valid_without_reset"
build = "sed -i -f tests/cases/checks/det_valid_no_reset.sed rtl/det_output.sv"
command = "make run-reset-top"
says = "mdet_top det_valid: X or Z"

[[fault]]
name = "flat_net_without_parasitics"
build = "sed -i -f tests/cases/flat_bad/drop_net.sed build/mdet_part/final/mdet_part.spef"
command = "make run-flat-session TOP_SOURCE=final"
says = "driven nets without parasitics"
needs = ["build/mdet_part/final/mdet_part.v", "build/mdet_part/final/mdet_part.spef", "build/mdet_top/final/mdet_top.v", "build/mdet_top/final/mdet_top.spef"]
release = true

[[fault]]
name = "flat_top_unlinked"
build = "sed -i -f tests/cases/flat_bad/unknown_cell.sed build/mdet_top/final/mdet_top.v"
command = "make run-flat-session TOP_SOURCE=final"
says = "mdet_top does not link"
needs = ["build/mdet_part/final/mdet_part.v", "build/mdet_part/final/mdet_part.spef", "build/mdet_top/final/mdet_top.v", "build/mdet_top/final/mdet_top.spef"]
release = true

[[fault]]
name = "flat_net_too_slow"
build = "sed -i -f tests/cases/flat_bad/slow_net.sed build/mdet_top/final/mdet_top.spef"
command = "make run-flat-session TOP_SOURCE=final"
says = "FAIL func SS setup: worst slack -"
needs = ["build/mdet_part/final/mdet_part.v", "build/mdet_part/final/mdet_part.spef", "build/mdet_top/final/mdet_top.v", "build/mdet_top/final/mdet_top.spef"]
release = true

[[fault]]
name = "budget_missing"
build = "sed -i -f tests/cases/flat_bad/drop_budget.sed constraints/mdet_part.sdc"
command = "make run-budget-table"
says = "no budget det_output_min"
release = true

[[fault]]
name = "partition_clock_late"
build = "sed -i -f tests/cases/checks/slow_part_clock.sed build/mdet_top/final/mdet_top.spef"
command = "make run-clock-skew"
says = "before the instance"
needs = ["build/mdet_top/final/mdet_top.v", "build/mdet_top/final/mdet_top.spef", "build/mdet_part/final/mdet_part_SS.lib", "build/mdet_part/final/mdet_part_FF.lib"]
release = true
