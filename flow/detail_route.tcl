source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block clock.tcl]
source [file join $flow_dir $block route.tcl]
set dir [stage_dir route]
file delete [file join $dir summary.rpt] [file join $dir clock.rpt] [file join $dir drc.rpt]

load_clocked_stage grt {SS FF} global_routing
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
report_corner_timing $dir global

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [file join $dir drc.rpt] -verbose 1

# The database is saved ahead of extraction, which drops the router's patches
save_stage route

set violations [router_violations [file join $dir drc.rpt]]
read_extracted_parasitics [file join $dir $block.spef]
report_corner_timing $dir extracted
report_clock_tree $dir
report_stage_timing $dir
report_utilization $dir

set problems [concat [require_constrained $dir] [supply_problems] [scan_enable_problems $dir]]
if {$violations > 0} {
  lappend problems "detailed routing left $violations violations"
}
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "detailed route: [llength $problems] problem(s)"
}
