source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
set dir [stage_dir stitch]

load_stage gpl
set block_db [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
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

# Chains of one clock take equal shares of its flops in strips from west to
# east, and the strips go to the chains in the order of their inputs along
# the south edge. Each strip is walked in bands from south to north, turning
# at each band, so that a chain starts near its input.
set band_height [dbu 5.4]
set chains [dict create]
dict for {root flops} $domains {
  set indexes {}
  for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
    if {[lindex $scan_clocks $index] eq $root} {
      lappend indexes $index
    }
  }
  set by_input {}
  foreach index $indexes {
    lappend by_input [list $index [port_x "$scan_in_port\[$index\]"]]
  }
  set indexes {}
  foreach pair [lsort -integer -index 1 $by_input] {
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
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry flop x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $flop $band $along]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }

    # No chain ends on a synchronizer's first stage
    set end [expr {[llength $ordered] - 1}]
    if {[is_first_stage [lindex $ordered $end] $root]} {
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $ordered $index] $root]} {
          break
        }
      }
      if {$index < 0} {
        error "chain [lindex $indexes $part] holds only first synchronizer stages"
      }
      set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
    dict set chains [lindex $indexes $part] $ordered
  }
}

# Stitching
proc output_net {inst index position} {
  set iterm [input_iterm $inst QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${index}_$position"]
    $iterm connect $net
  }
  return $net
}

set report [open [file join $dir chains.rpt] w]
puts $report [format "%-6s %-9s %7s  %-12s %-12s %s" chain clock flops input output "last flop"]
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  if {![dict exists $chains $index]} {
    error "chain $index has no flops"
  }
  set flops [dict get $chains $index]
  set net [port_net "$scan_in_port\[$index\]"]
  set position 0
  foreach flop $flops {
    [input_iterm $flop SI] connect $net
    set net [output_net $flop $index $position]
    incr position
  }

  set output [$block_db findBTerm "$scan_out_port\[$index\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old_net
        foreach driver $drivers {
          if {[regexp {^TIE} [[$driver getMaster] getName]] && [[output_iterm $driver] getNet] eq "NULL"} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
  }
  $output connect $net
  puts $report [format "%-6d %-9s %7d  %-12s %-12s %s" $index [lindex $scan_clocks $index] [llength $flops] \
    "$scan_in_port\[$index\]" "$scan_out_port\[$index\]" [[lindex $flops end] getName]]
}
puts $report "\nEvery scan flop drives the next from QN, so each stage inverts the shifted data."
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  puts $report "\nchain $index"
  foreach flop [dict get $chains $index] {
    lassign [center $flop] x y
    puts $report [format "  %-50s %9.3f %9.3f" [$flop getName] [um $x] [um $y]]
  }
}
close $report
puts [exec head -12 [file join $dir chains.rpt]]

set problems [concat [require_constrained $dir] [supply_problems]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "stitch: [llength $problems] problem(s)"
}
save_stage stitch
