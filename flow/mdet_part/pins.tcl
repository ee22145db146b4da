# Pin placement

set tech [[ord::get_db] getTech]
set pin_depth 0.2
set pin_width 0.024
set used_tracks [dict create]

# Ports matching the patterns, buses in bit order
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

# Supply straps on a layer, as {low high} spans across the edge, widened by
# the layer's spacing
proc strap_spans {layer_name vertical} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return $spans
}

# Spread ports evenly over the free tracks of one edge between two
# coordinates (um), in list order from the first coordinate to the second
proc lay_pins {edge layer_name ports from to} {
  global used_tracks pin_depth pin_width core_width core_height
  if {[llength $ports] == 0} {
    return
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set spans [strap_spans $layer_name $vertical]
  set low [dbu [expr {min($from, $to)}]]
  set high [dbu [expr {max($from, $to)}]]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high || [dict exists $used_tracks $edge,$track]} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$track + [dbu $pin_width] / 2 > [lindex $span 0] && $track - [dbu $pin_width] / 2 < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  if {$from > $to} {
    set free [lreverse $free]
  }
  set step [expr {double([llength $free]) / [llength $ports]}]
  if {$step < 2.0} {
    error "$edge edge: [llength $ports] pins do not fit on [llength $free] free $layer_name tracks"
  }
  set index 0
  foreach port $ports {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    dict set used_tracks $edge,$track 1
    set position [um $track]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $position] }
      east  { set location [list [expr {$core_width - $pin_depth / 2}] $position] }
      south { set location [list $position [expr {$pin_depth / 2}]] }
      north { set location [list $position [expr {$core_height - $pin_depth / 2}]] }
    }
    if {$vertical} {
      set size [list $pin_width $pin_depth]
    } else {
      set size [list $pin_depth $pin_width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

set middle [expr {$core_height / 2.0}]
set clock_span 1.5

# West: clocks, resets and test controls at the midpoint, Gram above, RE below
lay_pins west $side_pin_layer [ports_matching $clock_pins] \
  [expr {$middle + $clock_span}] [expr {$middle - $clock_span}]
lay_pins west $side_pin_layer [ports_matching {gram_*}] \
  [expr {$core_height - 1.0}] [expr {$middle + $clock_span + 0.5}]
lay_pins west $side_pin_layer [ports_matching {re_*}] \
  [expr {$middle - $clock_span - 0.5}] 1.0

# East: results
lay_pins east $side_pin_layer [ports_matching $east_pins] [expr {$core_height - 1.0}] 1.0

# North and south: ring pins above each other east of the macros, scan
# inputs spread over the south edge and scan outputs beside the ring
set macro_east 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, [um [[$inst getBBox] xMax]])}]
  }
}
set free_west [expr {$macro_east + $macro_halo}]
set ring_east [expr {$free_west + ($core_width - $free_west) * 0.6}]
lay_pins south $edge_pin_layer [ports_matching {ring_in_*}] $free_west $ring_east
lay_pins north $edge_pin_layer [ports_matching {ring_out_*}] $free_west $ring_east
lay_pins south $edge_pin_layer [ports_matching {scan_in*}] 1.0 [expr {$core_width - 1.0}]
lay_pins north $edge_pin_layer [ports_matching {scan_out*}] [expr {$ring_east + 0.5}] [expr {$core_width - 1.0}]

# Every port must have a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$bterm getName] has no pin"
  }
}
