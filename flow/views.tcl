# One view of the final partition: the abstract (VIEW=lef) or the timing
# model of one corner (VIEW=SS, FF or TT), each in a session of its own
source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set dir [stage_dir views]

if {$view eq "lef"} {
  read_libraries SS
  read_db [file join $build_dir final $block.odb]
  write_abstract_lef -bloat_occupied_layers [file join $dir $block.lef]
} else {
  # With more corners loaded, every model would take the slow corner's clock
  # to output. The clock port's driving cell is left out of the SDC, or it
  # would be counted into every arc.
  read_libraries $view
  read_db [file join $build_dir final $block.odb]
  read_spef [file join $build_dir final $block.spef]
  set ::skip_clock_driver 1
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -digits 1 > [file join $dir timing_$view.rpt]
  write_timing_model -library_name ${block}_$view [file join $dir ${block}_$view.lib]
}
