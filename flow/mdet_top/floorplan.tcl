source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir $block procs.tcl]
set dir [stage_dir floorplan]

read_libraries
read_lef $::env(PART_LEF)
read_partition_views
read_verilog $::env(NETLIST)
link_design $block
read_constraints

# Partition outline
# The outline is the abstract's. Its height must be 1.08 + 2.16 k um (an even
# number of rows, 24 nm over a multiple of the M4 pitch), or a flipped copy
# loses the row and track grids. A departure from the planned outline is
# reported, because the partition's own flow sizes it from its cell area.
set part_lib_master [[ord::get_db] findMaster $part_master]
if {$part_lib_master eq "NULL"} {
  error "$part_master is in no LEF"
}
set part_width [um [$part_lib_master getWidth]]
set part_height [um [$part_lib_master getHeight]]
set height_steps [expr {($part_height - $channel_base) / $instance_grid}]
if {abs($height_steps - round($height_steps)) > 1e-6} {
  error "$part_master is $part_height um tall, not 1.08 + 2.16 k um"
}
lassign $planned_part_outline planned_width planned_height
set outline_note "as planned"
if {abs($part_width - $planned_width) > 1e-6 || abs($part_height - $planned_height) > 1e-6} {
  set outline_note "planned $planned_width x $planned_height um"
  puts "Warning: $part_master is $part_width x $part_height um in $::env(PART_LEF), $outline_note"
}

# Spine bands
# Each band carries its ports at one end, on every second track of both
# vertical pin layers: M5 (48 nm) gives 10.4 pins per um and M3 (36 nm)
# 13.9, together 24.3. The band is that span plus a 1 um clearance at each
# end, rounded up to the 2.16 um instance grid. The west band takes the 418
# Gram and RE ports and the east band the 372 det ports, so both come to
# 19.44 um. The cells need far less: the top's 4,300 um2 of synthesized
# cells fill about a tenth of the band rows.
set tech [[ord::get_db] getTech]
set pins_per_um 0.0
foreach layer_name $edge_pin_layers {
  set pitch [um [[$tech findLayer $layer_name] getPitch]]
  set pins_per_um [expr {$pins_per_um + 1.0 / ($pitch * $edge_pin_step)}]
}
proc band_width {ports} {
  global pins_per_um pin_corner instance_grid
  set span [expr {[llength $ports] / $pins_per_um + 2 * $pin_corner}]
  return [expr {ceil($span / $instance_grid - 1e-9) * $instance_grid}]
}
set west_band [band_width [ports_matching $south_band_pins]]
set east_band [band_width [ports_matching $north_band_pins]]

# Die
# Width: west band, one partition and the east band. Height: the south
# margin, eight partitions with seven channels and the north margin. The
# margins leave about 10 um between the die edge and the column for the
# wires of the chain and ring ports. The north margin is 1.08 um deeper, so
# that the column's odd 1.08 um (3.5 steps of 2.16 in the channels) closes
# and the die height is a multiple of 2.16 um.
set column_height [expr {$part_count * $part_height + ($part_count - 1) * $part_channel}]
set die_width [expr {$west_band + $part_width + $east_band}]
set die_height [expr {$south_margin + $column_height + $north_margin}]
foreach {name value step} [list "die height" $die_height $instance_grid "die width" $die_width 0.432 \
                               "channel" [expr {$part_channel - $channel_base}] $instance_grid] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "$name $value um is not a multiple of $step um"
  }
}

set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
  if {[regexp {^DFF} [$master getName]]} {
    incr flop_count
  }
}
set band_area [expr {($west_band + $east_band - 2 * $band_halo) * $die_height}]

set report [open [file join $dir outline.rpt] w]
puts $report [format "partition                      %9.3f x %.3f um (%s)" $part_width $part_height $outline_note]
puts $report [format "column, %d + %d channels of %.2f %9.3f um" $part_count [expr {$part_count - 1}] $part_channel $column_height]
puts $report [format "edge pins per um (%s)       %9.2f" [join $edge_pin_layers /] $pins_per_um]
puts $report [format "west band, %3d ports            %9.3f um" [llength [ports_matching $south_band_pins]] $west_band]
puts $report [format "east band, %3d ports            %9.3f um" [llength [ports_matching $north_band_pins]] $east_band]
puts $report [format "south and north margins        %9.3f, %.3f um" $south_margin $north_margin]
puts $report [format "die                            %9.3f x %.3f um (%.4f mm2)" $die_width $die_height [expr {$die_width * $die_height * 1e-6}]]
puts $report [format "top cells (%5d, %4d flops)    %9.2f um2" $cell_count $flop_count $cell_area]
puts $report [format "band rows                      %9.2f um2" $band_area]
puts $report [format "band utilization estimate      %9.2f %%" [expr {100.0 * $cell_area / $band_area}]]
close $report
puts [exec cat [file join $dir outline.rpt]]

# The core stops two rows short of the north and south edges, so that the
# rails' via stacks under the M7 straps stay clear of the edge pins
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $flow_dir $block partitions.tcl]

# Rows stop a halo short of the column, and the channels keep none
set tap_flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
tapcell -distance $tap_distance -tapcell_master ${tap_master}_$tap_flavour -endcap_master ${tap_master}_$tap_flavour \
  -halo_width_x $band_halo -halo_width_y $channel_halo
set channel_rows [rows_in_channels]
if {$channel_rows > 0} {
  error "$channel_rows rows left in the channels"
}

source [file join $flow_dir $block power.tcl]
source [file join $flow_dir $block pins.tcl]

set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "floorplan: [llength $problems] problem(s)"
}

save_stage floorplan
write_def [file join $dir $block.def]
