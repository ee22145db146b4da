source [file join [file dirname [info script]] common.tcl]
set dir [stage_dir gpl]

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the chain order only
global_placement -density $placement_density
estimate_parasitics -placement
report_stage_timing $dir

set problems [concat [require_constrained $dir {*/SI}] [macro_problems] [supply_problems]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "global placement: [llength $problems] problem(s)"
}
save_stage gpl
