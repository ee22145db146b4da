source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
source [file join $flow_dir $block route.tcl]
set dir [stage_dir final]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt} {
  file delete [file join $dir $name]
}

read_libraries {SS FF}
read_partition_views
read_db [file join $build_dir eco $block.odb]

# Fill, without decap, which can break spacing to routed wires. Each
# flavour's implant needs its own fillers.
set fillers {}
foreach name $filler_masters {
  foreach flavour $flavours {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database, DEF and netlist ahead of extraction, which drops the router's patches
save_stage final
write_def [file join $dir $block.def]
set tap_flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
write_verilog -remove_cells [concat $fillers ${tap_master}_$tap_flavour] [file join $dir $block.v]

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
source [file join $platform_dir setRC.tcl]
read_extracted_parasitics [file join $dir $block.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_timing $dir final
report_clock_tree $dir
report_clock_tree_balance $dir final
report_stage_timing $dir
report_utilization $dir

set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems] \
                [report_partition_paths $dir final]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "final: [llength $problems] problem(s)"
}
