# Partition column

set parts [part_instances]
if {[llength $parts] != $part_count} {
  error "expected $part_count $part_master instances, found [llength $parts]"
}

# Odd copies are flipped north-south, so that each pair's Gram pins face
# their shared channel. The partition is 24 nm over a multiple of the M4
# pitch, which keeps a flipped copy's M4 pins on the top's tracks as long as
# every origin is a multiple of 2.16 um.
set column_x $west_band
set index 0
foreach inst $parts {
  set y [expr {$south_margin + $index * ($part_height + $part_channel)}]
  foreach value [list $column_x $y] {
    if {[dbu $value] % [dbu $instance_grid] != 0} {
      error "[$inst getName] origin $value um is off the $instance_grid um grid"
    }
  }
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $column_x] || [$box yMin] != [dbu $y]} {
    error "[$inst getName] landed at [um [$box xMin]] [um [$box yMin]], not $column_x $y"
  }
  puts [format "%-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  incr index
}
