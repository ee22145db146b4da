source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
set dir [stage_dir place]

load_stage stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Function mode holds the scan enable at 0. It is freed here, so that it
# gets a buffer tree and its paths to the flops are timed.
unset_case_analysis [get_ports $scan_enable_port]

# Timing-driven placement from the stitched places
buffer_ports
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $dir
report_stage_area $dir

report_utilization $dir

set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems] \
  [scan_enable_problems $dir]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "placement: [llength $problems] problem(s)"
}
save_stage place
write_def [file join $dir $block.def]

# Netlist for the equivalence check of the placed design
write_verilog [file join $dir $block.v]
