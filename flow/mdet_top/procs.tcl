# Procedures of the top's flow

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# A name matches a pattern list if it matches a pattern and none of the
# patterns that start with !
proc matches_patterns {name patterns} {
  set found 0
  foreach pattern $patterns {
    if {[string index $pattern 0] eq "!"} {
      if {[string match [string range $pattern 1 end] $name]} {
        return 0
      }
    } elseif {[string match $pattern $name]} {
      set found 1
    }
  }
  return $found
}

proc part_instances {} {
  set found {}
  foreach inst [insts_of_master $::part_master] {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "[$inst getName] has no index"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Rows that overlap a channel between two partitions
proc rows_in_channels {} {
  set boxes {}
  foreach inst [part_instances] {
    lappend boxes [$inst getBBox]
  }
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach lower $boxes {
      foreach upper $boxes {
        if {[$upper yMin] <= [$lower yMax]} {
          continue
        }
        if {[$box yMax] > [$lower yMax] && [$box yMin] < [$upper yMin] &&
            [$box xMax] > [$lower xMin] && [$box xMin] < [$lower xMax]} {
          incr count
        }
      }
    }
  }
  return $count
}

# Timing views of the partition for the loaded corners, read ahead of the
# design so that the instances link to them
proc read_partition_views {} {
  foreach corner $::corners {
    set path [file join $::env(PART_VIEWS) ${::part_master}_$corner.lib]
    if {![file readable $path]} {
      error "no $corner timing view of $::part_master at $path"
    }
    if {[llength $::corners] == 1} {
      read_liberty $path
    } else {
      read_liberty -corner $corner $path
    }
  }
}

proc load_top_stage {stage {corners SS}} {
  read_libraries $corners
  read_partition_views
  read_db [file join $::build_dir $stage $::block.odb]
  read_constraints
}

# A stage behind the clock tree, as load_clocked_stage, with the views
proc load_clocked_top_stage {stage corners parasitics} {
  read_libraries $corners
  read_partition_views
  read_db [file join $::build_dir $stage $::block.odb]
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { read_extracted_parasitics [file join $::build_dir $stage $::block.spef] }
    default { error "unknown parasitics $parasitics" }
  }
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
}

# Spine paths at the partitions' pins
# Each instance's pins fall in four groups by the spine stage on the other
# end. The worst setup and hold slack of each group is taken from the paths
# through its pins, at every loaded corner, so the partitions count by their
# views. The worst path of the two data directions is kept in full.
set partition_pin_groups {
  ingress_to_part {gram_valid gram_data* gram_grp* gram_beat* gram_slot* re_valid re_data* re_grp* re_mark re_sc* re_sym* re_slot*}
  part_to_ingress {gram_ready re_ready}
  part_to_egress  {det_valid det_data* det_sinr* det_sc* det_sym* det_slot*}
  egress_to_part  {det_ready}
}

proc partition_group_pins {inst_name patterns} {
  set pins {}
  foreach pattern $patterns {
    set pins [concat $pins [get_pins -quiet $inst_name/$pattern]]
  }
  if {$pins eq {}} {
    error "$inst_name has no pin matching $patterns"
  }
  return $pins
}

# With one corner loaded the timer's only corner has no name of its own
proc worst_slack_through {pins delay corner} {
  set options [list -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $::corners] > 1} {
    lappend options -corner $corner
  }
  set paths [find_timing_paths {*}$options]
  if {$paths eq {}} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_partition_paths {dir label} {
  set inst_names {}
  foreach inst [part_instances] {
    lappend inst_names [$inst getName]
  }
  set path [file join $dir partition_paths.rpt]
  set report [open $path a]
  puts $report "$label, ps, worst path through each instance's pins"
  puts $report [format "%-6s %-9s %-16s %9s %9s" corner instance group setup hold]
  set failures 0
  foreach corner $::corners {
    foreach inst_name $inst_names {
      foreach {group patterns} $::partition_pin_groups {
        set pins [partition_group_pins $inst_name $patterns]
        set values {}
        foreach delay {max min} {
          set slack [worst_slack_through $pins $delay $corner]
          if {$slack eq ""} {
            incr failures
            lappend values untimed
          } else {
            lappend values [format %.1f $slack]
          }
        }
        puts $report [format "%-6s %-9s %-16s %9s %9s" $corner $inst_name $group {*}$values]
      }
    }
  }
  puts $report ""
  close $report

  set detail [file join $dir partition_paths_full.rpt]
  foreach group {ingress_to_part part_to_egress} {
    set pins {}
    foreach inst_name $inst_names {
      set pins [concat $pins [partition_group_pins $inst_name [dict get $::partition_pin_groups $group]]]
    }
    set channel [open $detail a]
    puts $channel "$label, $group"
    close $channel
    report_checks -through $pins -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $detail
  }
  if {$failures > 0} {
    return [list "$failures partition pin groups have no timed path"]
  }
  return {}
}

# Skew and latency with the partitions' internal clock latency added at
# their clock pins, which is what the tree was balanced to
proc report_clock_tree_balance {dir label} {
  set path [file join $dir clock_balance.rpt]
  set channel [open $path a]
  puts $channel "$label"
  close $channel
  foreach corner $::corners {
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $path
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $path
    report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $path
  }
}

# Clock pins of flops and partitions under a buffer of the tree, through
# buffers and clock gates, and the gates passed on the way
proc clock_sinks_under {buffer} {
  set flops {}
  set partitions {}
  set gates {}
  set nets [list [[output_iterm $buffer] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} {
          lappend partitions $name
        } elseif {[is_buffer $inst]} {
          lappend next [[output_iterm $inst] getNet]
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
          lappend next [[output_iterm $inst] getNet]
        } elseif {[is_flop $inst]} {
          lappend flops $name
        }
      }
    }
    set nets $next
  }
  return [list $flops $partitions $gates]
}

# Late clock arrivals (ps) at clock pins given by name. Names are matched
# without escapes, because the database and the timer escape differently.
proc clock_arrivals {names} {
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet u_part*/clk]] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $pin
  }
  set values {}
  foreach name $names {
    set key [string map {\\ {}} $name]
    if {![dict exists $arrivals $key]} {
      error "no clock pin $name in the timer"
    }
    lappend values [get_property [dict get $arrivals $key] arrival_max_rise]
  }
  return $values
}

proc mean_flop_arrival {buffer} {
  set values [clock_arrivals [lindex [clock_sinks_under $buffer] 0]]
  if {[llength $values] == 0} {
    error "no flop under [$buffer getName]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The top's registers that exchange data with each instance, through
# combinational logic only: a dict from register name to instance index. A
# register that meets more than one instance stays with the lowest index.
proc interface_registers {} {
  set owners [dict create]
  set index 0
  foreach inst [part_instances] {
    set name [$inst getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[lsearch -exact {clk ring_clk} [get_property $pin lib_pin_name]] < 0} {
        lappend inputs $pin
      }
    }
    set registers {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    foreach register [lsort -unique $registers] {
      set register [string map {\\ {}} $register]
      if {[string match u_part* $register] || [dict exists $owners $register]} {
        continue
      }
      dict set owners $register $index
    }
    incr index
  }
  return $owners
}

proc trunk_taps {} {
  set taps {}
  for {set index 0} {$index < $::part_count} {incr index} {
    set tap [[ord::get_db_block] findInst clock_tap_$index]
    if {$tap eq "NULL"} {
      error "no trunk tap clock_tap_$index"
    }
    lappend taps $tap
  }
  return $taps
}
proc report_tap_arrivals {dir label} {
  set report [open [file join $dir trunk.rpt] a]
  puts $report "\n$label, late arrivals at SS (ps)"
  puts $report [format "%-20s %6s %8s %8s %8s %10s %8s" root flops min mean max "part regs" skew]
  foreach roots [zone_roots] inst [part_instances] {
    set regs [expr {[lindex [clock_arrivals [list [$inst getName]/clk]] 0] + [view_clock_insertion]}]
    foreach zone_root $roots {
      set values [clock_arrivals [lindex [clock_sinks_under $zone_root] 0]]
      if {[llength $values] == 0} {
        puts $report [format "%-20s %6d" [$zone_root getName] 0]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-20s %6d %8.1f %8.1f %8.1f %10.1f %8.1f" [$zone_root getName] [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $regs [expr {$mean - $regs}]]
    }
  }
  close $report
}

# The clock tree path of the partition's view at a corner at its clk pin, the
# mean of the min and max arcs (rise) at clock_view_slew ps
proc view_clock_insertion {{corner SS}} {
  if {[info exists ::view_clock_insertion($corner)]} {
    return $::view_clock_insertion($corner)
  }
  set path [file join $::env(PART_VIEWS) ${::part_master}_$corner.lib]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} {
    error "no clk pin in $path"
  }
  set arcs [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} {
      error "no $type arc at clk in $path"
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "no cell_rise table of $type in $path"
    }
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 || ![regexp -start $template_at {index_1\("([^"]*)"\)} $text -> index]} {
      error "no template $template in $path"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set slew $::clock_view_slew
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set fraction [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $delays [expr {$i - 1}]] + $fraction * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    dict set arcs $type $value
  }
  set ::view_clock_insertion($corner) [expr {([dict get $arcs min_clock_tree_path] + [dict get $arcs max_clock_tree_path]) / 2.0}]
  return $::view_clock_insertion($corner)
}

proc zone_roots {} {
  set found {}
  for {set index 0} {$index < $::part_count} {incr index} {
    set roots {}
    foreach side {west east} {
      set inst [[ord::get_db_block] findInst clock_zone_${index}_$side]
      if {$inst eq "NULL"} {
        error "no zone root clock_zone_${index}_$side"
      }
      lappend roots $inst
    }
    lappend found $roots
  }
  return $found
}
proc part_buffers {} {
  set found {}
  for {set index 0} {$index < $::part_count} {incr index} {
    set inst [[ord::get_db_block] findInst clock_part_$index]
    if {$inst eq "NULL"} {
      error "no partition clock buffer clock_part_$index"
    }
    lappend found $inst
  }
  return $found
}

# One delay buffer ahead of a clock buffer's input
proc pad_ahead {buffer} {
  set block_db [ord::get_db_block]
  set flavour [lindex [split [[$buffer getMaster] getName] _] end]
  set pad_master [[ord::get_db] findMaster ${::clock_pad_buffer}_ASAP7_75t_$flavour]
  set index 0
  while {[$block_db findInst clock_trunk_pad_$index] ne "NULL"} {
    incr index
  }
  set name clock_trunk_pad_$index
  set input [input_iterm $buffer A]
  set pad [odb::dbInst_create $block_db $pad_master $name]
  set pad_net [odb::dbNet_create $block_db ${name}_out]
  $pad_net setSigType CLOCK
  [input_iterm $pad A] connect [$input getNet]
  [output_iterm $pad] connect $pad_net
  $input disconnect
  $input connect $pad_net
  lassign [$buffer getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Late arrivals of the balanced branches with one corner loaded: each
# partition's register arrival, the mean of the top's flops under each zone
# root, and the mean delay of the delay buffers already in the trunk
proc branch_arrivals {corner} {
  set arrivals [dict create]
  foreach roots [zone_roots] part_buffer [part_buffers] inst [part_instances] {
    dict set arrivals [$part_buffer getName] \
      [expr {[lindex [clock_arrivals [list [$inst getName]/clk]] 0] + [view_clock_insertion $corner]}]
    foreach zone_root $roots {
      if {[llength [lindex [clock_sinks_under $zone_root] 0]] > 0} {
        dict set arrivals [$zone_root getName] [mean_flop_arrival $zone_root]
      }
    }
  }
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk_pad_* [$inst getName]]} {
      set pins [list [$inst getName]/A [$inst getName]/Y]
      set values {}
      foreach pin $pins {
        lappend values [get_property [get_pins $pin] arrival_max_rise]
      }
      lappend delays [expr {[lindex $values 1] - [lindex $values 0]}]
    }
  }
  if {[llength $delays] == 0} {
    error "no delay buffer in the trunk to measure"
  }
  dict set arrivals pad_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  return $arrivals
}

# Number of delay buffers that leaves the smaller of the two corners' gaps
# the larger: the top's band trees carry more wire than the partition's tree,
# so a branch balanced at SS alone stands late at FF
proc pad_count {gap_slow step_slow gap_fast step_fast} {
  set best 0
  set best_error [expr {max(abs($gap_slow), abs($gap_fast))}]
  for {set count 1} {$count <= $::clock_pad_limit} {incr count} {
    set error [expr {max(abs($gap_slow - $count * $step_slow), abs($gap_fast - $count * $step_fast))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Delay buffers counted once from the extracted wires of the routed top, in
# each zone ahead of the branches that stand before the latest, and then
# ahead of the taps, so that the worse of the two corners' gaps is smallest.
# The slow arrivals come from this session, the fast ones from a session of
# their own (fast, a dict of branch_arrivals FF). Returns the number of pads.
proc pad_zones_once {report fast} {
  set slow [branch_arrivals SS]
  set step_slow [dict get $slow pad_step]
  set step_fast [dict get $fast pad_step]
  puts $report [format "delay buffer: %.1f ps at SS, %.1f ps at FF" $step_slow $step_fast]
  set pads [dict create]
  set zone_latest {}
  foreach roots [zone_roots] part_buffer [part_buffers] {
    set names [list [$part_buffer getName]]
    foreach zone_root $roots {
      if {[dict exists $slow [$zone_root getName]]} {
        lappend names [$zone_root getName]
      }
    }
    set latest [lindex $names 0]
    foreach name $names {
      if {[dict get $slow $name] > [dict get $slow $latest]} {
        set latest $name
      }
    }
    lappend zone_latest $latest
    foreach name $names {
      set gap_slow [expr {[dict get $slow $latest] - [dict get $slow $name]}]
      set gap_fast [expr {[dict get $fast $latest] - [dict get $fast $name]}]
      set count [pad_count $gap_slow $step_slow $gap_fast $step_fast]
      puts $report [format "%-22s SS %8.1f ps, %6.1f before %s; FF %8.1f ps, %6.1f before; %d pads" \
        $name [dict get $slow $name] $gap_slow $latest [dict get $fast $name] $gap_fast $count]
      if {$count > 0} {
        dict set pads $name $count
      }
    }
  }

  # Each zone then stands at its latest branch plus that branch's pads
  set zone_slow {}
  set zone_fast {}
  foreach latest $zone_latest {
    set count [expr {[dict exists $pads $latest] ? [dict get $pads $latest] : 0}]
    lappend zone_slow [expr {[dict get $slow $latest] + $count * $step_slow}]
    lappend zone_fast [expr {[dict get $fast $latest] + $count * $step_fast}]
  }
  set last 0
  for {set index 1} {$index < [llength $zone_slow]} {incr index} {
    if {[lindex $zone_slow $index] > [lindex $zone_slow $last]} {
      set last $index
    }
  }
  foreach tap [trunk_taps] arrival_slow $zone_slow arrival_fast $zone_fast {
    set gap_slow [expr {[lindex $zone_slow $last] - $arrival_slow}]
    set gap_fast [expr {[lindex $zone_fast $last] - $arrival_fast}]
    set count [pad_count $gap_slow $step_slow $gap_fast $step_fast]
    puts $report [format "%-22s SS %6.1f ps, FF %6.1f ps before the latest zone; %d pads" \
      [$tap getName] $gap_slow $gap_fast $count]
    if {$count > 0} {
      dict set pads [$tap getName] $count
    }
  }

  set block_db [ord::get_db_block]
  set total 0
  dict for {name count} $pads {
    set buffer [$block_db findInst $name]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_ahead $buffer
      incr total
    }
    puts $report "$name: $count delay buffers ahead"
  }
  return $total
}

# Delay buffers until, in each zone, the mean arrivals of the top's flops
# under each band root and the partition's register arrival agree within
# clock_pad_tolerance with the latest of them, and then until every zone
# agrees with the latest zone
proc balance_zones {parasitics} {
  set padding 0
  for {set round 0} {$round < $::clock_pad_limit} {incr round} {
    set early {}
    set targets {}
    foreach roots [zone_roots] part_buffer [part_buffers] inst [part_instances] {
      set branches [list $part_buffer [expr {[lindex [clock_arrivals [list [$inst getName]/clk]] 0] + [view_clock_insertion]}]]
      foreach zone_root $roots {
        if {[llength [lindex [clock_sinks_under $zone_root] 0]] > 0} {
          lappend branches $zone_root [mean_flop_arrival $zone_root]
        }
      }
      set target [tcl::mathfunc::max {*}[dict values $branches]]
      lappend targets $target
      dict for {buffer arrival} $branches {
        if {$target - $arrival >= $::clock_pad_tolerance} {
          lappend early $buffer
        }
      }
    }
    if {[llength $early] == 0} {
      set latest [tcl::mathfunc::max {*}$targets]
      foreach tap [trunk_taps] target $targets {
        if {$latest - $target >= $::clock_pad_tolerance} {
          lappend early $tap
        }
      }
    }
    if {[llength $early] == 0} {
      return $padding
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach buffer $early {
      pad_ahead $buffer
      incr padding
    }
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
  }
  error "the zones are still apart after $padding delay buffers"
}
