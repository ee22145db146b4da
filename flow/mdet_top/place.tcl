source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
set dir [stage_dir place]

load_top_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]

# Egress band edge, capped during global placement only. The detailed
# placer treats a capped blockage as hard, and the edge rows under it are
# fixed, so the cap is destroyed before it runs.
set first_part [[lindex [part_instances] 0] getBBox]
set last_part [[lindex [part_instances] end] getBBox]
set column_east [um [$first_part xMax]]
set egress_cap [create_blockage -region [list $column_east [um [$first_part yMin]] [expr {$column_east + $egress_edge_width}] \
  [um [$last_part yMax]]] -max_density $egress_edge_density]

# Timing-driven placement
buffer_ports
global_placement -timing_driven -density $placement_density

# Port registers at their pins
#
# The Gram and RE ports enter at the south edge of the west band, but global
# placement draws their pin registers north towards the queues and the RE
# head, and an input path then spends its budget on the wire (RE data
# registers at up to 395 um from their pins missed setup by 47 ps at SS).
# Each pin register, and the buffers between it and its port, are set on the
# band's rows next to the south edge, in the order of their ports. The
# path from a pin register on to its queue has the whole cycle.
proc port_path {inst} {
  set buffers {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [llength $buffers] < 4} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [lindex $bterms 0] $buffers]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isCore] || [string match "*BUF*" [[$driver getMaster] getName]] == 0} {
      return {}
    }
    lappend buffers $driver
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set core_box [$block_db getCoreArea]
set band_low [$core_box xMin]
set band_high [expr {[$first_part xMin] - [dbu $band_halo]}]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set anchored {}
set placed_registers {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![string match "u_ingress_spine.u_*_port.pin_data*" $name] && ![string match "u_ingress_spine.u_*_port.pin_valid*" $name]} {
    continue
  }
  set path [port_path $inst]
  if {$path eq {}} {
    puts "no port found ahead of $name"
    continue
  }
  lassign $path bterm buffers
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend placed_registers [list [$pin_box xMin] $inst $buffers]
}
set placed_registers [lsort -integer -index 0 $placed_registers]
set x $band_low
set y [$core_box yMin]
foreach entry $placed_registers {
  lassign $entry pin_x inst buffers
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $band_high} {
    set x $band_low
    set y [expr {$y + $row_height}]
  }
  set x [expr {max($x, min($pin_x - $width / 2, $band_high - $width))}]
  $inst setLocation $x $y
  lappend anchored $inst
  foreach buffer $buffers {
    $buffer setLocation $x [expr {$y + $row_height}]
    lappend anchored $buffer
  }
  set x [expr {$x + $width}]
}
puts "pin registers set at their ports: [llength $placed_registers], last row at [um $y] um"

# Core reset synchronizer at its pin
#
# Its output resets every register of the top, from the ingress at the south
# end of the west band to the egress at the north end of the east band.
# Global placement drew it 233 um south of rst_n, towards the ingress, and
# its path to the egress's last stage then took about 750 ps of buffers and
# missed setup by 23 ps after the ECO rounds (run T22c). Set at the pin's height, half
# way up the column, it is as far from either end.
set reset_pin_box [[lindex [[$block_db findBTerm rst_n] getBPins] 0] getBBox]
set reset_y [expr {[$core_box yMin] + (([$reset_pin_box yMin] + [$reset_pin_box yMax]) / 2 - [$core_box yMin]) / $row_height * $row_height}]
set x [expr {$band_low + 2 * $row_height}]
set reset_cells 0
foreach inst [$block_db getInsts] {
  if {![string match "u_core_reset_sync.*" [$inst getName]]} {
    continue
  }
  $inst setLocation $x $reset_y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  lappend anchored $inst
  incr reset_cells
}
if {$reset_cells == 0} {
  error "no cells of the core reset synchronizer found"
}
puts "core reset synchronizer: $reset_cells cells set at [um $reset_y] um"

# Spine stages beside their pairs
#
# Stage k + 1 of the ingress spine feeds pair k, whose RE and Gram pins face
# each other across the channel between instances 2k and 2k + 1, and the
# next stage. Global placement leaves the stages 100 to 250 um south of that
# channel, drawn towards the queues and the RE head, so that the paths from a
# stage into its instances crossed most of an instance's height (stage 1 into
# u_part0 missed setup by 73 ps). Each stage's registers are spread evenly
# over the height that the pair's RE and Gram pins take on either side of
# the channel, in their order in y. Pressed into a quarter of their spread
# instead, they left 2,989 violations after the first ECO round's routing.
set part_list [part_instances]
for {set stage 0} {$stage < 4} {incr stage} {
  set lower [[lindex $part_list [expr {2 * $stage}]] getBBox]
  set upper [[lindex $part_list [expr {2 * $stage + 1}]] getBBox]
  set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  set stage_cells {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^u_ingress_spine\.g_stage\\?\[(\d)\\?\]\.} [$inst getName] -> index] && $index == $stage && ![$inst isFixed]} {
      lappend stage_cells $inst
    }
  }
  if {[llength $stage_cells] == 0} {
    error "no cells found for ingress stage [expr {$stage + 1}]"
  }
  set by_height {}
  foreach inst $stage_cells {
    lappend by_height [list [lindex [$inst getLocation] 1] $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set median [lindex $by_height [expr {[llength $by_height] / 2}] 0]
  set count [llength $by_height]
  set spread [dbu $stage_spread]
  set rank 0
  foreach entry $by_height {
    set inst [lindex $entry 1]
    set x [lindex [$inst getLocation] 0]
    $inst setLocation $x [expr {$channel_y - $spread / 2 + $spread * $rank / $count}]
    lappend anchored $inst
    incr rank
  }
  puts "ingress stage [expr {$stage + 1}]: $count cells moved from [um $median] um to [um $channel_y] um +- [expr {$stage_spread / 2}] um"
}

# The moved cells are held while global placement runs again, so that the
# logic between them follows, and are released for the detailed placer.
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}
global_placement -timing_driven -density $placement_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Cells over the column go to the band that holds most of their neighbours.
# Global placement draws some cells over the column, and the detailed placer
# then puts each into the nearer band: in run T8's trials a few ingress
# registers and a data inverter landed in the east band, 200 um from their
# loads, and their paths missed by up to 580 ps at placement. A region for
# each spine's band instead left the detailed placer no room for the
# unnamed logic.
set column_low [$first_part xMin]
set column_high [$first_part xMax]
set column_centre [expr {($column_low + $column_high) / 2}]
set moved 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  if {$x + $width <= $column_low || $x >= $column_high || $y < [$first_part yMin] || $y > [$last_part yMax]} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      if {!$found} {
        lassign [$other_inst getLocation] other_x other_y
      }
      if {$other_x < $column_centre} {
        incr west
      } else {
        incr east
      }
    }
  }
  if {$west >= $east} {
    $inst setLocation [expr {$column_low - $width - [dbu $band_halo]}] $y
  } else {
    $inst setLocation [expr {$column_high + [dbu $band_halo]}] $y
  }
  incr moved
}
puts "cells moved from over the column to a band: $moved"

odb::dbBlockage_destroy $egress_cap

source [file join $flow_dir $block scan_stitch.tcl]

# Repair, the scan enable's buffer tree with it. The enable is freed, so
# that the tree is built for the shift paths too.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $dir
report_stage_area $dir

# Band utilization
# Cells are counted in the band west or east of the column that holds their
# centre, and the rest (in the margins above and below the column) apart. Taps and endcaps are
# counted apart.
set column [[lindex [part_instances] 0] getBBox]
set west_edge [$column xMin]
set east_edge [$column xMax]
proc region_of {box} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $::west_edge} {
    return west
  }
  if {$centre > $::east_edge} {
    return east
  }
  return margins
}
set regions {west east margins}
foreach region $regions {
  set row_area($region) 0.0
  set cell_area_of($region) 0.0
  set tap_area_of($region) 0.0
  set cell_count($region) 0
}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set region [region_of $box]
  set row_area($region) [expr {$row_area($region) + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set region [region_of [$inst getBBox]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match ${tap_master}* [$master getName]]} {
    set tap_area_of($region) [expr {$tap_area_of($region) + $area}]
  } else {
    set cell_area_of($region) [expr {$cell_area_of($region) + $area}]
    incr cell_count($region)
  }
}
set report [open [file join $dir utilization.rpt] w]
puts $report [format "%-8s %8s %10s %10s %10s %7s" region cells "cells um2" "taps um2" "rows um2" util]
foreach region $regions {
  puts $report [format "%-8s %8d %10.2f %10.2f %10.2f %6.2f%%" $region $cell_count($region) $cell_area_of($region) \
    $tap_area_of($region) $row_area($region) [expr {$row_area($region) > 0 ? 100.0 * $cell_area_of($region) / $row_area($region) : 0.0}]]
}
close $report
puts [exec cat [file join $dir utilization.rpt]]

# Spine paths
# Ends are counted by the unit that holds them. The partitions' input pins
# are timed by the views, so paths from the ingress spine and the egress
# spine into the instances count as ends of class partitions.
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  foreach {pattern class} {u_ingress_spine.* ingress u_egress_spine.* egress u_ring_node.* ring
                           u_core_reset_sync.* resets u_ring_reset_sync.* resets u_part* partitions} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}
set classes {ingress egress ring resets partitions other outputs}
foreach class $classes {
  set worst($class) ""
  set ends($class) 0
  set failing($class) 0
}
set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints [endpoint_class $pin] $pin
}
foreach inst [part_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[lsearch -exact {clk ring_clk} [get_property $pin lib_pin_name]] < 0} {
      lappend endpoints partitions $pin
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints outputs $port
}
foreach {class pin} $endpoints {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    continue
  }
  incr ends($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
  }
}
set report [open [file join $dir spines.rpt] w]
puts $report "Setup at SS, placed, ideal clocks, partitions by their views"
puts $report [format "%-10s %8s %8s %12s" ends timed failing "worst (ps)"]
foreach class $classes {
  set value [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
  puts $report [format "%-10s %8d %8d %12s" $class $ends($class) $failing($class) $value]
}
puts $report [format "wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat [file join $dir spines.rpt]]
foreach {class pattern} {ingress u_ingress_spine.* egress u_egress_spine.* ring u_ring_node.*} {
  report_checks -path_delay max -to [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $dir $class.rpt]
}
report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file join $dir inputs.rpt]
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file join $dir outputs.rpt]
file delete [file join $dir partition_paths.rpt] [file join $dir partition_paths_full.rpt]

set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems] \
                [scan_enable_problems $dir] [report_partition_paths $dir placed]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "placement: [llength $problems] problem(s)"
}
save_stage place
write_def [file join $dir $block.def]
