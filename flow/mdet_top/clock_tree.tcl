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
# Left to itself, the tree builder reaches the east band around the north
# end of the column, which made the whole tree about 1.2 ns deep. The trunk
# is therefore built here: a root buffer beside the clk pin drives one tap
# in each band at mid-height, and the wire to the east tap crosses the
# column in the channel between u_part3 and u_part4, which is free on every
# layer. The builder then grows a tree under each tap.
set column [[lindex [part_instances] 0] getBBox]
set column_centre [expr {([$column xMin] + [$column xMax]) / 2}]
set trunk_y [expr {[[[lindex [part_instances] 3] getBBox] yMax] + [dbu [expr {$part_channel / 2}]]}]
set flavour [lindex [split [[[lindex [insts_of_master SDF*] 0] getMaster] getName] _] end]
set trunk_master [[ord::get_db] findMaster ${clock_root_buffer}_ASAP7_75t_$flavour]
set block_db [ord::get_db_block]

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

set clock_port_net [port_net clk]
set root [trunk_buffer clock_trunk_root $clock_port_net [dbu $trunk_tap_inset] $trunk_y]
set trunk_net [[output_iterm $root] getNet]
set west_tap [trunk_buffer clock_trunk_west $trunk_net [dbu [expr {2 * $trunk_tap_inset}]] $trunk_y]
set east_tap [trunk_buffer clock_trunk_east $trunk_net [expr {[$column xMax] + [dbu $trunk_tap_inset]}] $trunk_y]

# Sinks east of the column's centre line go to the east tap, the rest and
# every partition to the west tap
set sinks [dict create west 0 east 0]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} {
    continue
  }
  lassign [$inst getLocation] x y
  set side [expr {![[$inst getMaster] isBlock] && $x > $column_centre ? "east" : "west"}]
  set tap [expr {$side eq "east" ? $east_tap : $west_tap}]
  $iterm disconnect
  $iterm connect [[output_iterm $tap] getNet]
  dict incr sinks $side
}
set report [open [file join $dir trunk.rpt] w]
puts $report [format "trunk at y %.3f um, root at x %.3f, taps at x %.3f and %.3f" [um $trunk_y] $trunk_tap_inset \
  [expr {2 * $trunk_tap_inset}] [um [expr {[$column xMax] + [dbu $trunk_tap_inset]}]]]
puts $report "sinks: [dict get $sinks west] west (partitions included), [dict get $sinks east] east"

# Clock gates under the taps
# The tree builder leaves the net behind a clock gate as it stands unless
# that net is named, and then delays the whole tap to meet the gated flops
# (the result port register's gate made the east tree 47 cells deep). Each
# gate's output therefore gets its own tree first, and the taps' trees come
# in a second call, which reaches each gate early by that tree's latency.
# Built in one call, the gate counted as a plain sink and its flops were
# clocked about 190 ps late.
set gated_nets {}
foreach tap [list $west_tap $east_tap] {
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
# Each partition's clock pin is a sink whose insertion delay is the clock
# tree path of its view (about 340 ps at SS for clk). The tree builder
# balances the top's flops against the flops behind that pin, so the pins
# are reached that much earlier.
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
set tree_nets [list [[output_iterm $west_tap] getNet] [[output_iterm $east_tap] getNet] [port_net ring_clk]]
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
global_connect
detailed_placement
estimate_parasitics -placement
report_tap_arrivals $dir built

# The two trees are balanced apart. The earlier one gets delay buffers
# ahead of its tap until the mean arrivals of the top's flops under each
# tap agree within half a buffer.
set padding [balance_taps $west_tap $east_tap placement]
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
