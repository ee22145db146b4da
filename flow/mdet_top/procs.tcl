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

proc report_tap_arrivals {dir label} {
  set report [open [file join $dir trunk.rpt] a]
  puts $report "\n$label, late arrivals at SS (ps)"
  puts $report [format "%-18s %-10s %6s %8s %8s %8s" tap sinks count min mean max]
  foreach name {clock_trunk_west clock_trunk_east} {
    set buffer [[ord::get_db_block] findInst $name]
    lassign [clock_sinks_under $buffer] flops partitions
    foreach kind {flops partitions} {
      set values [clock_arrivals [set $kind]]
      if {[llength $values] == 0} {
        continue
      }
      puts $report [format "%-18s %-10s %6d %8.1f %8.1f %8.1f" $name $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  close $report
}

# Delay buffers ahead of the earlier trunk tap, until the mean arrivals of
# the top's flops under the two taps agree within half a buffer. The
# parasitics are estimated from the placement, or from global routes, which
# are then updated for each new buffer.
proc balance_taps {west_tap east_tap parasitics} {
  set block_db [ord::get_db_block]
  set flavour [lindex [split [[$west_tap getMaster] getName] _] end]
  set pad_master [[ord::get_db] findMaster ${::clock_pad_buffer}_ASAP7_75t_$flavour]
  set first 0
  while {[$block_db findInst clock_trunk_pad_$first] ne "NULL"} {
    incr first
  }
  set padding 0
  for {set round 0} {$round < $::clock_pad_limit} {incr round} {
    set gap [expr {[mean_flop_arrival $west_tap] - [mean_flop_arrival $east_tap]}]
    if {abs($gap) < $::clock_pad_step / 2.0} {
      return $padding
    }
    set early [expr {$gap > 0 ? $east_tap : $west_tap}]
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    set name clock_trunk_pad_[expr {$first + $padding}]
    set tap_input [input_iterm $early A]
    set pad [odb::dbInst_create $block_db $pad_master $name]
    set pad_net [odb::dbNet_create $block_db ${name}_out]
    $pad_net setSigType CLOCK
    [input_iterm $pad A] connect [$tap_input getNet]
    [output_iterm $pad] connect $pad_net
    $tap_input disconnect
    $tap_input connect $pad_net
    lassign [$early getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr padding
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
  }
  error "the trees under the trunk taps still differ by [format %.1f $gap] ps after $padding delay buffers"
}
