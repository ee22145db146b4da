# Timing of a saved stage in one mode (SIGNOFF_MODE), at SS and FF
source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set dir [stage_dir [file join $stage $mode]]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt} {
  file delete [file join $dir $name]
}

set parasitics [dict get {cts placement grt global_routing route extracted final extracted} $stage]
load_clocked_top_stage $stage {SS FF} $parasitics
report_corner_timing $dir "$stage $mode"
report_clock_tree $dir
report_clock_tree_balance $dir "$stage $mode"
report_stage_timing $dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir electrical.rpt]
set problems [report_partition_paths $dir "$stage $mode"]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "$stage $mode: [llength $problems] problem(s)"
}
