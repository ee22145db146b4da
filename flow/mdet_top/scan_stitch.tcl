# Scan stitching by location, after global placement
#
# Chain k runs from scan_in[k] through the top's flops of its clock and then
# into u_part0's scan_in[k]. The top's flops of one clock are dealt to its
# chains in strips from west to east, in the order of those u_part0 pins
# along the south edge. A chain goes north through the west half of its
# strip and comes back south through the east half, so that it ends near
# u_part0. Every chain goes on through the partitions, so none ends at the
# top and the rule against ending on a synchronizer's first stage is the
# partition's to keep.

set stitch_dir [stage_dir stitch]
set first_part [lindex [part_instances] 0]
set band_height [dbu 5.4]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_pin {index} {
  set iterm [$::first_part findITerm "$::scan_in_port\[$index\]"]
  if {$iterm eq "NULL"} {
    error "[$::first_part getName] has no pin $::scan_in_port\[$index\]"
  }
  return $iterm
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

set chains [dict create]
dict for {root flops} $domains {
  set by_pin {}
  for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
    if {[lindex $scan_clocks $index] eq $root} {
      set box [[chain_pin $index] getBBox]
      lappend by_pin [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set indexes {}
  foreach pair [lsort -integer -index 1 $by_pin] {
    lappend indexes [lindex $pair 0]
  }

  set placed {}
  foreach flop $flops {
    lappend placed [concat $flop [center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set share [llength $indexes]
  for {set part 0} {$part < $share} {incr part} {
    set strip [lrange $placed [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north {}
    foreach entry [lrange $strip 0 [expr {$half - 1}]] {
      lappend north [lindex $entry 0]
    }
    set south {}
    foreach entry [lrange $strip $half end] {
      lappend south [lindex $entry 0]
    }
    dict set chains [lindex $indexes $part] [concat [walk $north north] [walk $south south]]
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
# The chain takes over the net from scan_in[k] (its input buffer by now) to
# u_part0, and the last top flop drives that pin instead.
set report [open [file join $stitch_dir chains.rpt] w]
puts $report [format "%-6s %-9s %7s  %-12s %-22s %s" chain clock flops input "continues at" "last top flop"]
set stitched 0
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  if {![dict exists $chains $index]} {
    error "chain $index has no flops"
  }
  set flops [dict get $chains $index]
  set part_pin [chain_pin $index]
  set net [$part_pin getNet]
  if {[source_of $net] ne [list port "$scan_in_port\[$index\]"]} {
    error "[$first_part getName]/$scan_in_port\[$index\] is not fed from $scan_in_port\[$index\]: [source_of $net]"
  }
  set position 0
  foreach flop $flops {
    [input_iterm $flop SI] connect $net
    set net [output_net $flop $index $position]
    incr position
  }
  $part_pin disconnect
  $part_pin connect $net
  incr stitched [llength $flops]
  puts $report [format "%-6d %-9s %7d  %-12s %-22s %s" $index [lindex $scan_clocks $index] [llength $flops] \
    "$scan_in_port\[$index\]" "[$first_part getName]/$scan_in_port\[$index\]" [[lindex $flops end] getName]]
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

# Every scan flop is on a chain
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
