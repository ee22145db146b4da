source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block clock.tcl]
set dir [stage_dir cts]
file delete [file join $dir summary.rpt] [file join $dir clock.rpt]

load_stage place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set block_db [ord::get_db_block]
estimate_parasitics -placement
report_corner_timing $dir placed

# SRAM clock pins off the tree
set macro_clock_pins {}
foreach master $clock_tree_macro_masters {
  foreach inst [insts_of_master $master] {
    set iterm [$inst findITerm $clock_tree_macro_pin]
    set source [source_of [$iterm getNet]]
    if {$source ne [list port $clock_tree_macro_clock]} {
      error "[$inst getName]/$clock_tree_macro_pin is not clocked from $clock_tree_macro_clock: $source"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# Tree
set flavour [lindex [split [[[lindex [insts_of_master SDF*] 0] getMaster] getName] _] end]
set buffers {}
foreach size $clock_buffer_sizes {
  lappend buffers ${size}_ASAP7_75t_$flavour
}
clock_tree_synthesis -buf_list $buffers -root_buf ${clock_root_buffer}_ASAP7_75t_$flavour \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -max_skew $clock_max_skew

# SRAM clock pins onto the register tree. Each pin gets its own copy of the
# nearest leaf buffer, fed from the same net as that leaf, so it is clocked
# at the leaf's level. On the leaf itself, the pin's 25 fF would slow every
# flop of that leaf.
set leaves [dict create]
foreach flop [insts_of_master SDF*] {
  set net [[input_iterm $flop CLK] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_buffer $driver] && [source_of $net] eq [list port $clock_tree_macro_clock]} {
    dict set leaves $net $driver
  }
}
if {[dict size $leaves] == 0} {
  error "no leaf of the $clock_tree_macro_clock tree found"
}
set report [open [file join $dir macro_clocks.rpt] w]
set index 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set shortest 0
  dict for {net driver} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $driver
      set shortest $distance
    }
  }
  set buffer [odb::dbInst_create $block_db [$nearest getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block_db macro_clock_$index]
  $net setSigType CLOCK
  [input_iterm $buffer A] connect [[input_iterm $nearest A] getNet]
  [output_iterm $buffer] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-45s %-22s beside %-24s %6.1f um" [[$iterm getInst] getName] [$buffer getName] \
    [$nearest getName] [um $shortest]]
  incr index
}
close $report
puts [exec cat [file join $dir macro_clocks.rpt]]
global_connect
detailed_placement

# Port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $dir tree

# Repair at SS and FF. The scan enable is freed, as in placement, so that
# shift paths get their hold repair too.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $dir func
report_clock_tree $dir
report_stage_timing $dir
set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [scan_enable_problems $dir]]

# Shift mode takes its inputs at 0 ps, where function mode allows 40, so it
# needs hold repair of its own
read_shift_constraints
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing $dir shift
report_stage_area $dir
report_utilization $dir

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "clock tree: [llength $problems] problem(s)"
}
save_stage cts
