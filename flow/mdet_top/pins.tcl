# Pin placement

set pin_depth 0.2
set used_tracks [dict create]

# Spread ports evenly over free tracks of one edge between two coordinates
# (um), in list order from the first coordinate to the second. Each layer
# offers every edge_pin_step-th free track, and the layers' slots are merged
# by position.
proc lay_pins {edge layer_names ports from to} {
  global used_tracks pin_depth die_width die_height edge_pin_step
  if {[llength $ports] == 0} {
    return
  }
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  set low [dbu [expr {min($from, $to)}]]
  set high [dbu [expr {max($from, $to)}]]
  set slots {}
  foreach layer_name $layer_names {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set free {}
    foreach track $tracks {
      if {$track < $low || $track > $high || [dict exists $used_tracks $edge,$layer_name,$track]} {
        continue
      }
      lappend free $track
    }
    for {set index 0} {$index < [llength $free]} {incr index $edge_pin_step} {
      lappend slots [list [lindex $free $index] $layer_name]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {$from > $to} {
    set slots [lreverse $slots]
  }
  if {[llength $slots] < [llength $ports]} {
    error "$edge edge: [llength $ports] pins do not fit on [llength $slots] slots of $layer_names"
  }
  set step [expr {double([llength $slots]) / [llength $ports]}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] track layer_name
    dict set used_tracks $edge,$layer_name,$track 1
    set width [um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    set position [um $track]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $position] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
      south { set location [list $position [expr {$pin_depth / 2}]] }
      north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
    }
    set size [expr {$vertical ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# West to east span (um) of an instance's pins that match the patterns
proc pin_span {inst patterns} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$iterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  if {$low eq ""} {
    error "[$inst getName] has no pin matching $patterns"
  }
  return [list [um $low] [um $high]]
}

# Clocks, resets and test controls on the west edge at the column's middle.
# The partitions take them at their own west midpoints, in reach of the west
# band, and the middle halves the longest run to u_part0 and u_part7.
set middle [expr {$die_height / 2.0}]
lay_pins west $side_pin_layer [ports_matching $west_pins] [expr {$middle + 1.5}] [expr {$middle - 1.5}]

# Gram and RE ports at the south end of the west band
lay_pins south $edge_pin_layers [ports_matching $south_band_pins] $pin_corner [expr {$west_band - $pin_corner}]

# Results at the north end of the east band
set east_start [expr {$die_width - $east_band}]
lay_pins north $edge_pin_layers [ports_matching $north_band_pins] \
  [expr {$east_start + $pin_corner}] [expr {$die_width - $pin_corner}]

# Ring and chains run from south to north through the column. They enter
# under u_part0 beside the west band, because the ring node's core side
# (counters, enable) talks to the ingress spine there, and leave over
# u_part7, above the pins they come from.
set column_west [um [[[lindex $parts 0] getBBox] xMin]]
lay_pins south $edge_pin_layers [ports_matching $south_column_pins] \
  [expr {$column_west + $pin_corner}] [expr {$column_west + $pin_corner + $column_pin_span}]
lassign [pin_span [lindex $parts end] $north_column_pins] span_low span_high
lay_pins north $edge_pin_layers [ports_matching $north_column_pins] $span_low $span_high

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no pin"
  }
}
