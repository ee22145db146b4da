source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
set dir [stage_dir floorplan]

read_libraries
read_verilog $::env(NETLIST)
link_design $block
read_constraints

# Area from synthesis and scan. The reset synchronizers stay plain flops.
set block_db [ord::get_db_block]
set plain_flops [reset_synchronizer_flops]
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive tag] && $inst ni $plain_flops} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$tag]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    incr flop_count
  }
}
set macro_area 0.0
foreach macro $macro_masters {
  foreach inst [insts_of_master $macro] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Outline
# The core area is (cells + scan + macros) / utilization, and its shape is
# aspect wide by 1 tall. The height is then rounded to 1.08 + 2.16 k um: an
# even number of 0.27 um rows that is also 24 nm more than a multiple of the
# 48 nm M4 pitch, so a north-south flipped copy keeps its M4 pins on the
# top's tracks. The width is rounded to 0.432 um (8 sites, 9 M5 tracks).
set used_area [expr {$cell_area + $scan_area + $macro_area}]
set core_goal [expr {$used_area / $target_utilization}]
set height_goal [expr {sqrt($core_goal / $aspect_ratio)}]
set core_height [expr {$height_base + round(($height_goal - $height_base) / $height_step) * $height_step}]
set core_width [expr {round($core_goal / $core_height / $width_step) * $width_step}]
set derived_width $core_width
set derived_height $core_height
lassign $frozen_outline core_width core_height
set utilization [expr {$used_area / ($core_width * $core_height)}]

set report [open [file join $dir outline.rpt] w]
puts $report [format "standard cells after synthesis  %10.2f um2" $cell_area]
puts $report [format "scan flops (%5d), added area   %10.2f um2" $flop_count $scan_area]
puts $report [format "macros                         %10.2f um2" $macro_area]
puts $report [format "total                          %10.2f um2" $used_area]
puts $report [format "core at %.0f%% utilization       %10.2f um2" [expr {$target_utilization * 100}] $core_goal]
puts $report [format "height for ratio %.2f           %10.3f um" $aspect_ratio $height_goal]
puts $report [format "height, 1.08 + 2.16 k          %10.3f um (%d rows)" $derived_height [expr {round($derived_height / $row_height)}]]
puts $report [format "width, multiple of 0.432       %10.3f um" $derived_width]
puts $report [format "frozen outline                 %10.3f x %.3f um (derived %.3f x %.3f um)" \
  $core_width $core_height $derived_width $derived_height]
puts $report [format "ratio                          %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization                    %10.2f %%" [expr {$utilization * 100}]]
close $report
puts [exec cat [file join $dir outline.rpt]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $flow_dir $block macros.tcl]

# Edge rows
# Rows on the south and north edges put their rails and the rails' via stacks
# half outside the die, and their M5 pads over the edge pins. We drop them
# before the taps go in, so that the rails start and end inside the die.
set edge_rows {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $edge_row_margin] || [$box yMax] > [dbu [expr {$core_height - $edge_row_margin}]]} {
    lappend edge_rows $row
  }
}
foreach row $edge_rows {
  odb::dbRow_destroy $row
}
puts "[llength $edge_rows] edge rows removed, [llength [$block_db getRows]] left"

# Taps and keep-outs, in RVT where the netlist has it
set tap_flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
set tap_cell ${tap_master}_$tap_flavour
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_dir $block power.tcl]
source [file join $flow_dir $block pins.tcl]

# Checks
set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "floorplan: [llength $problems] problem(s)"
}

save_stage floorplan
