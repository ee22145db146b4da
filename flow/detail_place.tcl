source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
set dir [stage_dir place]

load_stage stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]

# Function mode holds the scan enable at 0. It is freed here, so that it
# gets a buffer tree and its paths to the flops are timed.
unset_case_analysis [get_ports $scan_enable_port]

# Timing-driven placement from the stitched places
buffer_ports
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $dir
report_stage_area $dir

# Utilization: cells without taps, and macros, over the core
set core [$block_db getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open [file join $dir utilization.rpt] w]
puts $report [format "core               %10.2f um2" $core_area]
puts $report [format "standard cells     %10.2f um2" $cell_area]
puts $report [format "taps               %10.2f um2" $tap_area]
puts $report [format "macros             %10.2f um2" $macro_area]
puts $report [format "utilization        %10.2f %% (cells and macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "with taps          %10.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [exec cat [file join $dir utilization.rpt]]

# Scan enable tree: levels and the largest fanout of each
set report [open [file join $dir scan_enable.rpt] w]
set level 0
set nets [list [port_net $scan_enable_port]]
set widest_net 0
while {[llength $nets] > 0} {
  set next {}
  set widest 0
  set loads 0
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [[output_iterm $inst] getNet]
      } else {
        incr loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts $report [format "level %d: %4d nets, largest fanout %4d, flop and gate pins %5d" $level [llength $nets] $widest $loads]
  set widest_net [expr {max($widest_net, $widest)}]
  set nets $next
  incr level
}
close $report
puts [exec cat [file join $dir scan_enable.rpt]]

set problems [concat [require_constrained $dir] [macro_problems] [supply_problems] [grid_problems]]
if {$level < 2 || $widest_net > $max_scan_enable_fanout} {
  lappend problems "scan enable has no buffer tree: $level levels, fanout up to $widest_net"
}
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "placement: [llength $problems] problem(s)"
}
save_stage place
write_def [file join $dir $block.def]
