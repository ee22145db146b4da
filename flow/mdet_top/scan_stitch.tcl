# Scan stitching by location, after global placement
#
# Chain k runs from scan_in[k] through chain k of u_part0 to u_part7 as
# synthesized, and then through the top's flops of its clock to scan_out[k].
# Both ends of the top's part lie in the north-east, while the ingress
# spine's flops lie in the west band, and every link stays timed in function
# mode. So the first and the last flop of each chain are the free flops
# nearest its u_part7 pin and its port. The other flops of a clock are dealt
# to its chains by side of the column, west side first, in lanes that take
# the same rank along every 5.4 um band, so that each lane reaches the north
# end of its side. A lane goes south through its western half and comes
# back north. Where a side holds more flops than its chains take, its
# northmost ones go to the nearest chain of the other side as a loop of
# their own.

set stitch_dir [stage_dir stitch]
set first_part [lindex [part_instances] 0]
set last_part [lindex [part_instances] end]
set band_height [dbu 5.4]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc part_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

# The net that u_part7's scan_out[k] drives, and its one load, which leads
# to the port scan_out[k] through buffers only
proc chain_tail {index} {
  set port [[ord::get_db_block] findBTerm "$::scan_out_port\[$index\]"]
  set load $port
  set net [$port getNet]
  set driver ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load [input_iterm [$driver getInst] A]
    set net [$load getNet]
  }
  set pin "[$::last_part getName]/$::scan_out_port\[$index\]"
  if {$driver eq "" || [[$driver getInst] getName] ne [$::last_part getName] ||
      [[$driver getMTerm] getName] ne "$::scan_out_port\[$index\]"} {
    error "$::scan_out_port\[$index\] is not fed from $pin"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
    error "$pin drives more than the way to $::scan_out_port\[$index\]"
  }
  return [list $net $load]
}

# The free flop nearest a point, and not a first synchronizer stage if so asked
proc nearest {point flops taken root {last 0}} {
  lassign $point px py
  set best ""
  foreach flop $flops {
    if {[dict exists $taken $flop]} {
      continue
    }
    lassign [center $flop] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      if {$last && [is_first_stage $flop $root]} {
        continue
      }
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free flop on $root to head or end a chain"
  }
  return $best
}

# Flops in bands of band_height, turning at each band; north first or south first
proc walk {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
      set along [expr {-$along}]
    }
    lappend keyed [list $flop $band $along]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Flops sorted by their rank along their band
proc by_rank {flops} {
  set bands [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend bands [expr {$y / $::band_height}] [list $flop $x]
  }
  set ranked {}
  dict for {band members} $bands {
    set count [llength $members]
    set position 0
    foreach member [lsort -integer -index 1 $members] {
      lappend ranked [list [lindex $member 0] [expr {($position + 0.5) / $count}]]
      incr position
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# South through the western half and back north through the eastern half
proc loop {flops} {
  set ranked [by_rank $flops]
  set half [expr {[llength $ranked] / 2}]
  return [concat [walk [lrange $ranked 0 [expr {$half - 1}]] south] [walk [lrange $ranked $half end] north]]
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block_db getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {[lsearch -exact $scan_clocks $root] < 0} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

set column_x [lindex [center $first_part] 0]
set chains [dict create]
dict for {root flops} $domains {
  set by_pin {}
  for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
    if {[lindex $scan_clocks $index] eq $root} {
      lappend by_pin [list $index [lindex [center [part_pin $last_part "$scan_out_port\[$index\]"]] 0]]
    }
  }
  set indexes {}
  foreach pair [lsort -integer -index 1 $by_pin] {
    lappend indexes [lindex $pair 0]
  }

  # Ends
  set taken [dict create]
  set heads [dict create]
  set tails [dict create]
  foreach index $indexes {
    set flop [nearest [center [part_pin $last_part "$scan_out_port\[$index\]"]] $flops $taken $root]
    dict set taken $flop 1
    dict set heads $index $flop
    set port [[ord::get_db_block] findBTerm "$scan_out_port\[$index\]"]
    set flop [nearest [center $port] $flops $taken $root 1]
    dict set taken $flop 1
    dict set tails $index $flop
  }

  # Sides, and each side's chains by its share of the flops
  set sides {{} {}}
  foreach flop $flops {
    if {![dict exists $taken $flop]} {
      lassign [center $flop] x y
      lset sides [expr {$x < $column_x ? 0 : 1}] end+1 $flop
    }
  }
  set count [expr {[llength [lindex $sides 0]] + [llength [lindex $sides 1]]}]
  set share [llength $indexes]
  set west_chains [expr {round(double($share) * [llength [lindex $sides 0]] / $count)}]
  set west_flops [expr {$west_chains * $count / $share}]

  # Surplus of one side, northmost first
  set surplus {}
  set from_side [expr {[llength [lindex $sides 0]] > $west_flops ? 0 : 1}]
  set extra [expr {abs([llength [lindex $sides 0]] - $west_flops)}]
  if {$extra > 0} {
    set keyed {}
    foreach flop [lindex $sides $from_side] {
      lappend keyed [list $flop [lindex [center $flop] 1]]
    }
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    foreach entry [lrange $keyed 0 [expr {$extra - 1}]] {
      lappend surplus [lindex $entry 0]
    }
    set rest {}
    foreach entry [lrange $keyed $extra end] {
      lappend rest [lindex $entry 0]
    }
    lset sides $from_side $rest
  }

  # Lanes
  set lanes [concat [by_rank [lindex $sides 0]] [by_rank [lindex $sides 1]]]
  set lane_start 0
  for {set part 0} {$part < $share} {incr part} {
    set index [lindex $indexes $part]
    set size [expr {($part + 1) * $count / $share - $part * $count / $share}]
    set borrowed [expr {$extra > 0 && $part == ($from_side == 0 ? $west_chains : $west_chains - 1)}]
    if {$borrowed} {
      incr size -$extra
    }
    set lane [lrange $lanes $lane_start [expr {$lane_start + $size - 1}]]
    incr lane_start $size
    set ordered [list [dict get $heads $index]]
    if {$borrowed && $from_side == 0} {
      lappend ordered {*}[loop $surplus]
    }
    lappend ordered {*}[loop $lane]
    if {$borrowed && $from_side == 1} {
      lappend ordered {*}[loop $surplus]
    }
    lappend ordered [dict get $tails $index]
    dict set chains $index $ordered
  }
}

proc output_net {inst index position} {
  set iterm [input_iterm $inst QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${index}_$position"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# The chain takes over the net from u_part7's scan_out[k] to the port's
# output buffer, and the last top flop drives that buffer instead.
set report [open [file join $stitch_dir chains.rpt] w]
puts $report [format "%-6s %-9s %7s  %-12s %-22s %-12s %s" chain clock flops input follows output "last top flop"]
set stitched 0
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  if {![dict exists $chains $index]} {
    error "chain $index has no flops"
  }
  set flops [dict get $chains $index]
  lassign [chain_tail $index] net load
  set position 0
  foreach flop $flops {
    [input_iterm $flop SI] connect $net
    set net [output_net $flop $index $position]
    incr position
  }
  $load disconnect
  $load connect $net
  incr stitched [llength $flops]
  puts $report [format "%-6d %-9s %7d  %-12s %-22s %-12s %s" $index [lindex $scan_clocks $index] [llength $flops] \
    "$scan_in_port\[$index\]" "[$last_part getName]/$scan_out_port\[$index\]" "$scan_out_port\[$index\]" \
    [[lindex $flops end] getName]]
}
puts $report "\nEvery scan flop drives the next from QN, so each top stage inverts the shifted data."
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  puts $report "\nchain $index"
  foreach flop [dict get $chains $index] {
    lassign [center $flop] x y
    puts $report [format "  %-60s %9.3f %9.3f" [$flop getName] [um $x] [um $y]]
  }
}
close $report
puts [exec head -11 [file join $stitch_dir chains.rpt]]

# Every scan flop is on a chain, and u_part0 is fed as synthesized
set open_inputs 0
foreach flops [dict values $domains] {
  foreach flop $flops {
    if {[[input_iterm $flop SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0 || $stitched != [llength [insts_of_master SDF*]]} {
  error "stitched $stitched scan flops, $open_inputs scan inputs left open"
}
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  set source [source_of [[part_pin $first_part "$scan_in_port\[$index\]"] getNet]]
  if {$source ne [list port "$scan_in_port\[$index\]"]} {
    error "[$first_part getName]/$scan_in_port\[$index\] is not fed from $scan_in_port\[$index\]: $source"
  }
}
