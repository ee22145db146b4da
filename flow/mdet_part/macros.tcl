# Macro placement

# Macro pins sit on the M4 grid only when the origin is a multiple of the
# pitch. The core height is 24 nm off that grid, so a macro against the north
# edge is set 24 nm down from it.
set m4_pitch 0.048
proc below_north_edge {height} {
  global core_height m4_pitch
  return [expr {floor(($core_height - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
}
proc on_site_grid {x} {
  set site_width 0.054
  return [expr {round($x / $site_width) * $site_width}]
}

# Gram banks west of centre, pin edges facing the multiplexer channel
set banks [insts_of_master $bank_master]
if {[llength $banks] != 2} {
  error "expected two $bank_master instances, found [llength $banks]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [below_north_edge $bank_height]
set bank0_x [on_site_grid $input_band_width]
set bank1_x [on_site_grid [expr {$bank0_x + $bank_width + $bank_channel}]]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $bank_y] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $bank_y] -orientation R0

# RE buffer east of bank 1, back to back with it, pins east
set re_buffers [insts_of_master $re_buffer_master]
if {[llength $re_buffers] != 1} {
  error "expected one $re_buffer_master instance, found [llength $re_buffers]"
}
set re_buffer [lindex $re_buffers 0]
set re_buffer_height [um [[$re_buffer getMaster] getHeight]]
set re_buffer_x [on_site_grid [expr {$bank1_x + $bank_width + $re_buffer_gap}]]
place_macro -macro_name [$re_buffer getName] \
  -location [list $re_buffer_x [below_north_edge $re_buffer_height]] -orientation MY

foreach inst [concat $banks $re_buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Keep-outs in front of the pin edges, measured from the macro. The RE buffer
# brings 523 M4 pins out on one 47 um edge, and with cells from 2 um of that
# edge on, the router left a short there. The keep-outs are soft, because
# the row end caps stand in them.
foreach inst [concat $banks $re_buffers] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low [$box xMax]
    set x_high [expr {[$box xMax] + [dbu $pin_edge_keepout]}]
  } else {
    set x_low [expr {[$box xMin] - [dbu $pin_edge_keepout]}]
    set x_high [$box xMin]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x_low [$box yMin] $x_high [$box yMax]]
  $blockage setSoft
}
