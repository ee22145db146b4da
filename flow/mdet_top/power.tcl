# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump grid
# Bumps sit on a square grid of bump_pitch, centred on the die and at least
# one pad width inside it. VDD and VSS alternate like a checkerboard. The M8
# and M9 meshes repeat every mesh_pitch, which divides the bump pitch, so
# that each bump row and column has a VDD and a VSS strap under its pads.
proc bump_positions {extent} {
  global bump_pitch bump_pad
  set count [expr {int(floor(($extent - 2 * $bump_pad) / $bump_pitch)) + 1}]
  set first [expr {($extent - ($count - 1) * $bump_pitch) / 2.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $bump_pitch}]
  }
  return $positions
}
if {abs($bump_pitch / $mesh_pitch - round($bump_pitch / $mesh_pitch)) > 1e-6} {
  error "mesh pitch $mesh_pitch um does not divide the bump pitch $bump_pitch um"
}
set bump_columns [bump_positions $die_width]
set bump_rows [bump_positions $die_height]
set mesh_shift [expr {($mesh_spacing + $mesh_width) / 2.0}]

# Offsets count from the core to the first strap's centre, VDD first, so
# that each pair straddles its bumps
proc mesh_offset {first origin} {
  global mesh_shift mesh_pitch
  set offset [expr {$first - $origin - $mesh_shift}]
  return [expr {$offset - floor($offset / $mesh_pitch) * $mesh_pitch}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset [lindex $bump_rows 0] $core_inset] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset [lindex $bump_columns 0] 0.0] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's stock V6 arrays stand 34 nm apart where the deck wants 45, so
# every connection that ends in V6 gets a cut pitch, the rails' stacks too
add_pdn_connect -grid top -layers [list M2 $strap_layer] -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers [list $strap_layer M8]
# Stock cuts between M8 and M9 break the GDS's wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The partitions' M6 straps join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers [list M6 $strap_layer] -cut_pitch $cut_pitch_m6_m7

pdngen
global_connect

# Source points
# Three points a bump, on its own net's M9 strap, 6 um apart along the strap
# under the pad, for the IR check.
proc m9_strap_under {net_name x y} {
  global bump_pad
  set layer [[[ord::get_db] getTech] findLayer M9]
  set best ""
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box yMin] > [dbu $y] || [$box yMax] < [dbu $y]} {
        continue
      }
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $x) <= $bump_pad / 2.0 && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
        set best $centre
      }
    }
  }
  if {$best eq ""} {
    error "no $net_name M9 strap under the bump at $x $y"
  }
  return $best
}

set bump_report [open [file join $dir bumps.rpt] w]
set source_file [open [file join $dir power_sources.toml] w]
puts $bump_report [format "bump pitch %.1f um, pad %.1f um, %d columns x %d rows" $bump_pitch $bump_pad \
  [llength $bump_columns] [llength $bump_rows]]
puts $bump_report [format "%-4s %9s %9s %9s" net x y strap_x]
set sources [dict create VDD {} VSS {}]
for {set column_index 0} {$column_index < [llength $bump_columns]} {incr column_index} {
  set column [lindex $bump_columns $column_index]
  for {set row_index 0} {$row_index < [llength $bump_rows]} {incr row_index} {
    set row [lindex $bump_rows $row_index]
    set net [expr {($column_index + $row_index) % 2 ? "VSS" : "VDD"}]
    set strap_x [m9_strap_under $net $column $row]
    puts $bump_report [format "%-4s %9.3f %9.3f %9.3f" $net $column $row $strap_x]
    foreach step {-6.0 0.0 6.0} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$row + $step}]]
    }
  }
}
puts $source_file "# Written by flow/mdet_top/power.tcl from the bump grid"
puts $source_file "\[power\]"
foreach net {VDD VSS} {
  puts $source_file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $source_file
close $bump_report
