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

# Grid bins of 1 um that a box in database units covers, leaving out those
# clear of the edge strip
proc strip_bins {layer x1 y1 x2 y2} {
  set step $::units
  set keys {}
  for {set column [expr {$x1 / $step}]} {$column <= $x2 / $step} {incr column} {
    for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
      if {![clear_of_strip [expr {$column * $step}] [expr {$row * $step}] \
                [expr {($column + 1) * $step}] [expr {($row + 1) * $step}]]} {
        lappend keys $layer,$column,$row
      }
    }
  }
  return $keys
}

# Boxes clear of the edge strip, and boxes within it
proc clear_of_strip {x1 y1 x2 y2} {
  expr {$x1 >= $::margin && $y1 >= $::margin && $x2 <= $::width - $::margin && $y2 <= $::height - $::margin}
}

proc inside_strip {x1 y1 x2 y2} {
  expr {$x2 <= $::margin || $y2 <= $::margin || $x1 >= $::width - $::margin || $y1 >= $::height - $::margin}
}

# Layer boxes of a via whose origin stands at (x y)
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    lappend boxes [list [$layer getName] [$layer getType] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# A box in microns, as LEF gives it
proc microns {x1 y1 x2 y2} {
  set values {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend values [expr {$value % $::units ? double($value) / $::units : $value / $::units}]
  }
  return [join $values]
}

if {$view eq "lef"} {
  read_libraries SS
  read_db [file join $build_dir final $block.odb]

  # A blanket obstruction a layer would cover the edge pins. The real shapes
  # are kept within 0.5 um of the edges, without growth so that the wires of
  # neighbouring pins do not merge over them, and the rest of each layer is
  # closed.
  set abstract [file join $dir $block.lef]
  set written [file join $dir $block.written.lef]
  set edge_detail 0.5
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $written

  # Counts of the abstract as written, for the log
  abstract_problems $written

  # Die and edge strip in database units
  set design [ord::get_db_block]
  set units [$design getDbUnitsPerMicron]
  set die [$design getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "abstract: the die does not start at the origin"
  }
  set width [$die xMax]
  set height [$die yMax]
  set margin [expr {round($edge_detail * $units)}]

  # The written abstract repeats each pin's own metal as obstructions, which
  # puts obstruction metal into the end-of-line zone of the top's wire on the
  # pin, and it leaves out the cuts. Its strip metal is therefore sorted out
  # against the pins and the database, and the cuts are added.
  set rewrite_problems {}
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set section ""
  set pin_bins [dict create]
  set signal_shapes {}
  set port_end [dict create]
  set obstructions [dict create]
  set obstruction_end -1
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
      set use SIGNAL
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obstruction
    } elseif {$section eq ""} {
      continue
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $units)}]
      }
      if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
        error "abstract: unknown layer $layer in line [expr {$index + 1}]"
      }
      if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING" || ![inside_strip {*}$box]} {
        continue
      }
      if {$section eq "pin"} {
        foreach key [strip_bins $layer {*}$box] {
          dict lappend pin_bins $key [list $pin {*}$box]
        }
        if {$use eq "SIGNAL"} {
          lappend signal_shapes [list $pin $layer {*}$box]
        }
      } else {
        dict set obstructions $index [list $layer {*}$box]
      }
    } elseif {[regexp {^\s*END\s*$} $line]} {
      if {$section eq "obstruction"} {
        set obstruction_end $index
        set section ""
      } elseif {![dict exists $port_end $pin]} {
        dict set port_end $pin $index
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {![regexp {^\s*(DIRECTION|PORT)\M} $line]} {
      error "abstract: line [expr {$index + 1}] not understood: [string trim $line]"
    }
  }
  if {$obstruction_end < 0 || [llength $signal_shapes] == 0} {
    error "abstract: no obstructions or no signal pin shapes in $written"
  }

  # Strip obstructions within a pin's shape on their layer
  set dropped [dict create]
  set obstruction_bins [dict create]
  dict for {index item} $obstructions {
    lassign $item layer x1 y1 x2 y2
    set keys [strip_bins $layer $x1 $y1 $x2 $y2]
    foreach key $keys {
      foreach shape [expr {[dict exists $pin_bins $key] ? [dict get $pin_bins $key] : {}}] {
        lassign $shape name px1 py1 px2 py2
        if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
          dict set dropped $index $name
        }
      }
    }
    if {![dict exists $dropped $index]} {
      foreach key $keys {
        dict lappend obstruction_bins $key $index
      }
    }
  }

  # Strip obstructions touching a signal pin's shape, or touching one that
  # does, are that pin's own metal
  set owner [dict create]
  set queue $signal_shapes
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item name layer px1 py1 px2 py2
    set nearby {}
    foreach key [strip_bins $layer $px1 $py1 $px2 $py2] {
      if {[dict exists $obstruction_bins $key]} {
        lappend nearby {*}[dict get $obstruction_bins $key]
      }
    }
    foreach index [lsort -unique -integer $nearby] {
      lassign [dict get $obstructions $index] layer x1 y1 x2 y2
      if {$x1 > $px2 || $x2 < $px1 || $y1 > $py2 || $y2 < $py1} {
        continue
      }
      if {![dict exists $owner $index]} {
        dict set owner $index $name
        lappend queue [list $name $layer $x1 $y1 $x2 $y2]
      } elseif {[dict get $owner $index] ne $name} {
        lappend rewrite_problems "obstruction on $layer at ([microns $x1 $y1 $x2 $y2]) touches pins\
            [dict get $owner $index] and $name"
      }
    }
  }

  # Metal and cuts of the wiring at the edges
  set metal [dict create]
  set cuts [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$design getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[clear_of_strip [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bbox [$via getBBox]
          lappend boxes {*}[via_boxes $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
        } else {
          set layer [$shape getTechLayer]
          lappend boxes [list [$layer getName] [$layer getType] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[clear_of_strip [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend boxes {*}[via_boxes $via {*}[$box getViaXY]]
        } else {
          set layer [$box getTechLayer]
          lappend boxes [list [$layer getName] [$layer getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach item $boxes {
      lassign $item layer type x1 y1 x2 y2
      if {[clear_of_strip $x1 $y1 $x2 $y2]} {
      } elseif {$type eq "CUT"} {
        dict set cuts $layer [list $x1 $y1 $x2 $y2] 1
      } elseif {$type eq "ROUTING"} {
        foreach key [strip_bins $layer $x1 $y1 $x2 $y2] {
          dict lappend metal $key [list [$net getName] $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  # Cell cuts at the edges
  foreach instance [$design getInsts] {
    set bbox [$instance getBBox]
    if {[clear_of_strip [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      continue
    }
    set transform [$instance getTransform]
    set master [$instance getMaster]
    set boxes [$master getObstructions]
    foreach terminal [$master getMTerms] {
      foreach master_pin [$terminal getMPins] {
        lappend boxes {*}[$master_pin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      if {![clear_of_strip [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        dict set cuts [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] 1
      }
    }
  }

  # Each moved obstruction must overlap its pin's net and no other net
  set additions [dict create]
  dict for {index name} $owner {
    lassign [dict get $obstructions $index] layer x1 y1 x2 y2
    set terminal [$design findBTerm $name]
    if {$terminal eq "NULL"} {
      error "abstract: pin $name is not in the database"
    }
    set pin_net [[$terminal getNet] getName]
    set nets {}
    foreach key [strip_bins $layer $x1 $y1 $x2 $y2] {
      foreach box [expr {[dict exists $metal $key] ? [dict get $metal $key] : {}}] {
        lassign $box net bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != 1 || [lindex $nets 0] ne $pin_net} {
      lappend rewrite_problems "obstruction on $layer at ([microns $x1 $y1 $x2 $y2]) touches pin $name\
          but lies on [expr {$nets eq {} ? "no net" : "net(s) [join $nets {, }]"}]"
    }
    dict lappend additions [dict get $port_end $name] [list $layer $x1 $y1 $x2 $y2]
  }

  # Rewritten abstract, with the cuts at the end of the obstructions
  set channel [open $abstract w]
  set index -1
  foreach line $lines {
    incr index
    if {[dict exists $additions $index]} {
      set last ""
      foreach item [lsort -index 0 [dict get $additions $index]] {
        lassign $item layer x1 y1 x2 y2
        if {$layer ne $last} {
          puts $channel "      LAYER $layer ;"
          set last $layer
        }
        puts $channel "        RECT  [microns $x1 $y1 $x2 $y2] ;"
      }
    } elseif {$index == $obstruction_end} {
      foreach layer [lsort -dictionary [dict keys $cuts]] {
        puts $channel "    LAYER $layer ;"
        foreach box [dict keys [dict get $cuts $layer]] {
          puts $channel "     RECT  [microns {*}$box] ;"
        }
      }
    }
    if {![dict exists $dropped $index] && ![dict exists $owner $index]} {
      puts -nonewline $channel $line[expr {$index < [llength $lines] - 1 ? "\n" : ""}]
    }
  }
  close $channel
  set cut_count 0
  dict for {layer boxes} $cuts {
    incr cut_count [dict size $boxes]
  }
  puts "abstract $abstract: [dict size $dropped] obstruction(s) within a pin dropped,\
      [dict size $owner] moved into [llength [lsort -unique [dict values $owner]]] pin(s), $cut_count cut(s) added"

  set problems [concat $rewrite_problems [abstract_problems $abstract]]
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
