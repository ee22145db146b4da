# Clock arrivals of the balanced branches at FF, in a session with that
# corner alone, for the first ECO round's delay buffers
source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
set eco_from $::env(ECO_FROM)
set dir [stage_dir $::env(ECO_TO)]

load_clocked_top_stage $eco_from FF extracted
set arrivals [branch_arrivals FF]
set channel [open [file join $dir arrivals_FF.tcl] w]
puts $channel "set fast_arrivals [list $arrivals]"
close $channel
