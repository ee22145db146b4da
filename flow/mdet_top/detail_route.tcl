source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
source [file join $flow_dir $block route.tcl]
set dir [stage_dir route]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt drc.rpt} {
  file delete [file join $dir $name]
}

load_clocked_top_stage grt {SS FF} global_routing
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
report_corner_timing $dir global

# The time limit ends a route that does not converge with its violations
# left in the report, and the stage then fails on them
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_time_limit $route_time_limit -output_drc [file join $dir drc.rpt] -verbose 1

# The database and DEF are saved ahead of extraction, which drops the
# router's patches. The DEF stays for inspection when the stage fails.
save_stage route
write_def [file join $dir $block.def]

# Extraction refuses a layout with shorts, so violations end the stage here
set violations [router_violations [file join $dir drc.rpt]]
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in [file join $dir drc.rpt]"
}

read_extracted_parasitics [file join $dir $block.spef]
report_corner_timing $dir extracted
report_clock_tree $dir
report_clock_tree_balance $dir extracted
report_stage_timing $dir
report_utilization $dir

set problems [concat [require_constrained $dir] [supply_problems] [scan_enable_problems $dir] \
                [report_partition_paths $dir extracted]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "detailed route: [llength $problems] problem(s)"
}
