source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
source [file join $flow_dir $block route.tcl]
set dir [stage_dir grt]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt trunk.rpt} {
  file delete [file join $dir $name]
}

load_clocked_top_stage cts {SS FF} placement
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_corner_timing $dir placed

global_route -verbose -congestion_report_file [file join $dir congestion.rpt]
estimate_parasitics -global_routing
report_corner_timing $dir routed

# The trunk taps again, on global routes. In the two-tap trunk of run T7,
# trees balanced on placement estimates differed by 79 ps at SS on global
# routes, and the delay buffers then needed at FF for hold cost setup at SS.
set padding [balance_zones global_routing]
global_connect
report_tap_arrivals $dir "balanced on global routes with $padding more delay buffers"
report_corner_timing $dir "taps balanced"

# Repair on global routes, with the scan enable freed as after the tree.
# Hold is left to the ECO stage on extracted wires. The global routes put
# the west tree's flops 80 ps behind the east's on average, where placement
# estimates had them within 10 ps, and hold repair on them hung chains of up
# to 18 buffers on input pins. Once extracted, those pins had 157 ps of hold
# slack and had lost 300 ps of setup.
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -verbose -end_incremental -congestion_report_file [file join $dir congestion.rpt]
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $dir func
report_clock_tree $dir
report_clock_tree_balance $dir func
report_stage_timing $dir
set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [scan_enable_problems $dir] \
                [report_partition_paths $dir func]]

read_shift_constraints
report_corner_timing $dir shift
report_stage_area $dir
report_utilization $dir

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "global route: [llength $problems] problem(s)"
}
save_stage grt
