source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
set dir [stage_dir cts]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt} {
  file delete [file join $dir $name]
}

load_top_stage place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corner_timing $dir placed

# Trunk of clk
# A balanced binary trunk runs up the west band from a root level with the
# column's middle to one tap per instance, level with that instance's clk
# pin: the root drives two buffers two instance pitches away, each of them
# two more one pitch away, and each of those two taps half a pitch away, so
# every tap is 3.5 pitches of wire and the same number of buffers from the
# root. Segments longer than clock_trunk_segment get repeaters at equal
# steps.
set block_db [ord::get_db_block]
set flavour [lindex [split [[[lindex [insts_of_master SDF*] 0] getMaster] getName] _] end]
set trunk_master [[ord::get_db] findMaster ${clock_root_buffer}_ASAP7_75t_$flavour]

# Buffers in the straps' gaps
# A rail is fed only at the via stacks under the M7 straps, and its M1 and
# M2 together take about 28 ohm a um (the platform's values). The rows of
# the bands end 5.3 um (west band, beside the column) and 7.6 um (east band)
# beyond the last stack of ground, and the trunk's buffers (BUFx12f,
# switching every cycle) stood there: the worst static drop of the tops of
# runs T18 and T20 was at one of them (clock_crossing_1 and _4, 2.13% and
# 2.35% against 2.25%). The trunk's buffers and the zone roots therefore
# stand in the gap between the two straps of a regular pair, where a stack
# of each net lies within a um. pair_gap_x gives the first site in gap k
# (counted from the core's west edge) at which a buffer of width fits.
proc pair_gap_x {index width} {
  global strap_offset strap_pitch strap_width strap_spacing
  set block_db [ord::get_db_block]
  set core_x [[$block_db getCoreArea] xMin]
  set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
  set start [expr {$core_x + [dbu [expr {$strap_offset + $index * $strap_pitch + $strap_width / 2.0}]]}]
  set end [expr {$start + [dbu $strap_spacing]}]
  set x [expr {$core_x + int(ceil(double($start - $core_x) / $site_width)) * $site_width}]
  if {$x + $width > $end} {
    error "a buffer of [um $width] um does not fit the gap of strap pair $index"
  }
  return $x
}
# The last gap west of the west band's row ends, and the first east of the
# east band's row starts
proc band_gap {side width} {
  global strap_offset strap_pitch strap_width strap_spacing band_halo
  set block_db [ord::get_db_block]
  set column [[lindex [part_instances] 0] getBBox]
  set core_x [um [[$block_db getCoreArea] xMin]]
  set first_gap [expr {$core_x + $strap_offset + $strap_width / 2.0}]
  if {$side eq "west"} {
    set limit [expr {[um [$column xMin]] - $band_halo - $strap_spacing}]
    set index [expr {int(floor(($limit - $first_gap) / $strap_pitch))}]
  } else {
    set limit [expr {[um [$column xMax]] + $band_halo}]
    set index [expr {int(ceil(($limit - $first_gap) / $strap_pitch))}]
  }
  return [pair_gap_x $index $width]
}
set trunk_width [$trunk_master getWidth]
set trunk_x [band_gap west $trunk_width]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]

proc trunk_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block_db $::trunk_master $name]
  set net [odb::dbNet_create $::block_db ${name}_out]
  $net setSigType CLOCK
  [input_iterm $buffer A] connect $input
  [output_iterm $buffer] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer at y, driven from the net at from_y through repeaters
proc trunk_segment {name input from_y y} {
  set steps [expr {int(ceil(abs($y - $from_y) / [dbu $::clock_trunk_segment] - 1e-9))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set repeater_y [expr {round($from_y + ($y - $from_y) * double($step) / $steps)}]
    set net [[output_iterm [trunk_buffer ${name}_repeater_$step $net $::trunk_x $repeater_y]] getNet]
  }
  return [trunk_buffer $name $net $::trunk_x $y]
}

set parts [part_instances]
set tap_y {}
foreach inst $parts {
  set box [[$inst findITerm clk] getBBox]
  lappend tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clock_port_net [port_net clk]
set root_y [expr {round(([lindex $tap_y 0] + [lindex $tap_y end]) / 2.0)}]
set root [trunk_buffer clock_trunk_root $clock_port_net [pair_gap_x 0 $trunk_width] $root_y]
set taps {}
foreach half {0 1} {
  set half_taps [lrange $tap_y [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_y [expr {round(([lindex $half_taps 0] + [lindex $half_taps end]) / 2.0)}]
  set half_buffer [trunk_segment clock_trunk_$half [[output_iterm $root] getNet] $root_y $half_y]
  foreach quarter {0 1} {
    set quarter_taps [lrange $half_taps [expr {2 * $quarter}] [expr {2 * $quarter + 1}]]
    set quarter_y [expr {round(([lindex $quarter_taps 0] + [lindex $quarter_taps end]) / 2.0)}]
    set quarter_buffer [trunk_segment clock_trunk_$half$quarter [[output_iterm $half_buffer] getNet] $half_y $quarter_y]
    foreach y $quarter_taps {
      set index [expr {4 * $half + 2 * $quarter + [llength $taps] % 2}]
      lappend taps [trunk_segment clock_tap_$index [[output_iterm $quarter_buffer] getNet] $quarter_y $y]
    }
  }
}

# Zones: each tap takes its instance and every top register from the middle
# of the channel below the instance to the middle of the channel above, in
# both bands. The ingress area falls to u_part0's tap and the egress area to
# u_part7's.
set zone_tops {}
foreach inst [lrange $parts 0 end-1] {
  lappend zone_tops [expr {[[$inst getBBox] yMax] + [dbu [expr {$part_channel / 2}]]}]
}
proc zone_of {y} {
  set index 0
  foreach top $::zone_tops {
    if {$y < $top} {
      return $index
    }
    incr index
  }
  return $index
}
# Each tap drives three buffers: one beside it for its instance's clk pin,
# and one in each band at the same height for the tree of that band's
# registers in the zone. The tree builder grows only the band trees, so the
# instance's pin is reached early by the partition's own tree, and the
# branches are then padded to the same register arrival. The east root is
# fed over the column: the channels keep no rows for repeaters, and a zone
# tree that crossed the column grew 10 to 12 levels deep.
set column_box [[lindex $parts 0] getBBox]
set east_x [band_gap east $trunk_width]
set column_centre [expr {([$column_box xMin] + [$column_box xMax]) / 2}]
#
#
# The wire over the column can take no repeater, and it can cross only in a
# channel or beyond the end instances, where M6 is free. Fed from the tap's
# own net at the tap's height, it ran up the band to the nearest channel and
# back, about 330 um, and reached the east root in 150 ps at FF with a slew
# of up to 360 ps at SS on the sign-off's wires (run T11), over the limit.
# Its delay hardly changes between corners, so it also left the east zones
# late at FF. Each crossing therefore has a buffer of its own in the
# trunk's gap, at the height of the channel nearest the tap, with the east root
# level with it, and wires of twice the width and spacing.
create_ndr -name clock_crossing -width {M4:M7 *2} -spacing {M4:M7 *2}
set crossing_heights {}
set die_box [$block_db getDieArea]
set lower [$die_box yMin]
foreach inst $parts {
  set box [$inst getBBox]
  lappend crossing_heights [expr {($lower + [$box yMin]) / 2}]
  set lower [$box yMax]
}
lappend crossing_heights [expr {($lower + [$die_box yMax]) / 2}]
set part_buffers {}
set zone_roots {}
foreach tap $taps {
  set index [string range [$tap getName] [string length clock_tap_] end]
  lassign [$tap getLocation] x y
  set crossing_y [lindex $crossing_heights 0]
  foreach height $crossing_heights {
    if {abs($height - $y) < abs($crossing_y - $y)} {
      set crossing_y $height
    }
  }
  set tap_net [[output_iterm $tap] getNet]
  lappend part_buffers [trunk_buffer clock_part_$index $tap_net $x [expr {$y - 2 * $row_height}]]
  set crossing [trunk_buffer clock_crossing_$index $tap_net $x $crossing_y]
  set crossing_net [[output_iterm $crossing] getNet]
  assign_ndr -ndr clock_crossing -net [$crossing_net getName]
  lappend zone_roots [list [trunk_buffer clock_zone_${index}_west $tap_net $x [expr {$y + [dbu 2.0]}]] \
                          [trunk_buffer clock_zone_${index}_east $crossing_net $east_x $crossing_y]]
}
# The registers that exchange data with an instance hang on its tap
# wherever they stand, so that they share the trunk with the instance's own
# registers down to the tap. The rest go by their zone.
set owners [interface_registers]
set sinks {}
set owned 0
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set zone [lsearch -exact $parts $inst]
    set driver [lindex $part_buffers $zone]
  } else {
    lassign [$inst getLocation] x y
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $owners $name]} {
      set zone [dict get $owners $name]
      incr owned
    } else {
      set zone [zone_of $y]
    }
    set driver [lindex $zone_roots $zone [expr {$x > $column_centre}]]
  }
  $iterm disconnect
  $iterm connect [[output_iterm $driver] getNet]
  dict incr sinks $zone
}
set report [open [file join $dir trunk.rpt] w]
puts $report [format "trunk at x %.3f um, root at y %.3f um, segments of at most %.1f um" [um $trunk_x] [um $root_y] \
  $clock_trunk_segment]
puts $report "registers that exchange data with an instance, on its tap: $owned"
foreach tap $taps {
  set index [string range [$tap getName] [string length clock_tap_] end]
  puts $report [format "%-12s y %9.3f um, %5d sinks" [$tap getName] [um [lindex [$tap getLocation] 1]] \
    [expr {[dict exists $sinks $index] ? [dict get $sinks $index] : 0}]]
}

# Clock gates under the taps
# The tree builder leaves the net behind a clock gate as it stands unless
# that net is named, and then delays the whole tap to meet the gated flops
# (the result port register's gate made the east tree 47 cells deep). Each
# gate's output therefore gets its own tree first, and the taps' trees come
# in a second call, which reaches each gate early by that tree's latency.
# Built in one call, the gate counted as a plain sink and its flops were
# clocked about 190 ps late.
set gated_nets {}
foreach tap [concat {*}$zone_roots] {
  lassign [clock_sinks_under $tap] flops partitions gates
  foreach gate $gates {
    set gated_net [[output_iterm $gate] getNet]
    lappend gated_nets $gated_net
    set gated_flops [llength [lindex [clock_sinks_under $gate] 0]]
    puts $report "gate [$gate getName] under [$tap getName]: $gated_flops flops on [$gated_net getName]"
  }
}
close $report
detailed_placement

# Trees
# The zone trees are built, and each zone's branch is padded against its
# partition's: the partition's registers are reached at its clk pin plus the
# clock tree path of its view (about 255 ps at SS), and the earlier branch
# gets delay buffers until the two agree within half a buffer. The taps are
# then padded to the latest zone.
set buffers {}
foreach size $clock_buffer_sizes {
  lappend buffers ${size}_ASAP7_75t_$flavour
}
set tree_options [list -buf_list $buffers -root_buf ${clock_root_buffer}_ASAP7_75t_$flavour \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -max_skew $clock_max_skew]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
}
set tree_nets [list [port_net ring_clk]]
foreach zone_root [concat {*}$zone_roots] {
  lappend tree_nets [[output_iterm $zone_root] getNet]
}
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
global_connect
detailed_placement
estimate_parasitics -placement
report_tap_arrivals $dir built

set padding [balance_zones placement]
global_connect
detailed_placement
estimate_parasitics -placement
report_tap_arrivals $dir "balanced with $padding delay buffers"

# Port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $dir tree
report_clock_tree_balance $dir tree

# Setup repair at SS, with the scan enable freed as in the later stages.
# Hold is left to the ECO stage on extracted wires: the buffers that hold
# repair put on placement estimates here left the pin registers 67 to 91 ps
# of hold slack at FF on the final wires and cost them up to 125 ps of setup
# at SS.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $dir func
report_clock_tree $dir
report_clock_tree_balance $dir func
report_stage_timing $dir
set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [scan_enable_problems $dir] \
                [report_partition_paths $dir func]]

read_shift_constraints
report_corner_timing $dir shift
report_stage_area $dir
report_utilization $dir

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "clock tree: [llength $problems] problem(s)"
}
save_stage cts
