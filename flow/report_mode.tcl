# Timing of a saved stage in one mode (SIGNOFF_MODE), at SS and FF
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $block clock.tcl]
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set dir [stage_dir [file join $stage $mode]]
file delete [file join $dir summary.rpt] [file join $dir clock.rpt]

set parasitics [dict get {cts placement grt global_routing route extracted eco extracted final extracted} $stage]
load_clocked_stage $stage {SS FF} $parasitics
report_corner_timing $dir "$stage $mode"
report_clock_tree $dir
report_stage_timing $dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir electrical.rpt]
