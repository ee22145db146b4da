# One view of the final partition: the abstract (VIEW=lef) or the timing
# model of one corner (VIEW=SS, FF or TT), each in a session of its own
source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set dir [stage_dir views]

# Obstructions that stand past the die, or that run across the outer ends of
# two or more signal pins, keep the top's router from the pins. A shape over
# one pin's end only may be the partition's own via pad on that pin, so it is
# counted and reported but not refused.
proc abstract_problems {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
    return [list "$path: no SIZE"]
  }
  set obstructions {}
  set inside 0
  foreach line [split $text "\n"] {
    if {!$inside} {
      set inside [regexp {^\s*OBS\s*$} $line]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      break
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend obstructions [list $layer $x1 $y1 $x2 $y2]
    }
  }
  if {!$inside} {
    return [list "$path: no OBS section"]
  }

  set problems {}
  set tolerance 0.0005
  set entry 0.05
  foreach item $obstructions {
    lassign $item layer x1 y1 x2 y2
    if {[regexp {^M\d+$} $layer] && ($x1 < -$tolerance || $y1 < -$tolerance
        || $x2 > $width + $tolerance || $y2 > $height + $tolerance)} {
      lappend problems "obstruction on $layer at ($x1 $y1) ($x2 $y2) stands past the die"
    }
  }

  # Each signal pin's first shape, read line by line
  set pin_shapes {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
      set pin_layer ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$use eq "SIGNAL" && ![dict exists $pin_shapes $pin]} {
        dict set pin_shapes $pin [list $pin_layer $x1 $y1 $x2 $y2]
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use eq "SIGNAL" && ![dict exists $pin_shapes $pin]} {
        lappend problems "pin $pin has no shape"
      }
      set pin ""
    }
  }

  # Only obstructions that reach the pins' edge strips can cover a pin. They
  # are binned by layer on a 1 um grid.
  set strip 0.5
  set bins [dict create]
  foreach item $obstructions {
    lassign $item layer x1 y1 x2 y2
    if {$x1 > $strip && $y1 > $strip && $x2 < $width - $strip && $y2 < $height - $strip} {
      continue
    }
    for {set column [expr {int(floor($x1))}]} {$column <= int(floor($x2))} {incr column} {
      for {set row [expr {int(floor($y1))}]} {$row <= int(floor($y2))} {incr row} {
        if {$column > 0 && $row > 0 && $column < int($width) - 1 && $row < int($height) - 1} {
          continue
        }
        dict lappend bins $layer,$column,$row $item
      }
    }
  }

  set pins [dict size $pin_shapes]
  set covered [dict create]
  dict for {name shape} $pin_shapes {
    lassign $shape pin_layer px1 py1 px2 py2
    set across_x [expr {($py2 - $py1) > ($px2 - $px1)}]
    if {$across_x} {
      if {$py1 < $tolerance} {
        set py2 [expr {$py1 + $entry}]
      } else {
        set py1 [expr {$py2 - $entry}]
      }
    } elseif {$px1 < $tolerance} {
      set px2 [expr {$px1 + $entry}]
    } else {
      set px1 [expr {$px2 - $entry}]
    }
    set nearby {}
    for {set column [expr {int(floor($px1))}]} {$column <= int(floor($px2))} {incr column} {
      for {set row [expr {int(floor($py1))}]} {$row <= int(floor($py2))} {incr row} {
        if {[dict exists $bins $pin_layer,$column,$row]} {
          lappend nearby {*}[dict get $bins $pin_layer,$column,$row]
        }
      }
    }
    foreach item $nearby {
      lassign $item layer x1 y1 x2 y2
      if {$x1 >= $px2 || $x2 <= $px1 || $y1 >= $py2 || $y2 <= $py1} {
        continue
      }
      if {$across_x ? ($x1 < $px1 - $tolerance || $x2 > $px2 + $tolerance)
                    : ($y1 < $py1 - $tolerance || $y2 > $py2 + $tolerance)} {
        dict lappend covered $item $name
      }
    }
  }
  set single 0
  dict for {item names} $covered {
    if {[llength $names] > 1} {
      lassign $item layer x1 y1 x2 y2
      lappend problems "obstruction on $layer at ($x1 $y1) ($x2 $y2) covers [llength $names] pins ([lrange $names 0 2])"
    } else {
      incr single
    }
  }
  puts "abstract $path: $single pin end(s) under a shape over that pin alone"
  if {$pins == 0} {
    lappend problems "$path: no signal pins"
  }
  puts "abstract $path: $pins signal pins, [llength $obstructions] obstructions, [llength $problems] problem(s)"
  return $problems
}

if {$view eq "lef"} {
  read_libraries SS
  read_db [file join $build_dir final $block.odb]

  # A blanket obstruction a layer would cover the edge pins. The real shapes
  # are kept within 0.5 um of the edges, without growth so that the wires of
  # neighbouring pins do not merge over them, and the rest of each layer is
  # closed.
  set abstract [file join $dir $block.lef]
  set edge_detail 0.5
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $abstract
  set problems [abstract_problems $abstract]
  foreach problem [lrange $problems 0 19] {
    puts "Error: $problem"
  }
  if {[llength $problems] > 0} {
    file rename -force $abstract $abstract.rejected
    error "abstract: [llength $problems] problem(s)"
  }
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
