source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
set dir [stage_dir scan]

load_top_stage floorplan
set block_db [ord::get_db_block]
set keep [reset_synchronizer_flops]
set scan_enable [port_net $scan_enable_port]

# Scan twins
# Every plain flop of the spines and the ring node becomes its scan twin
# under the same name. The reset synchronizers stay plain and off the chains.
set swapped 0
foreach inst [$block_db getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]] || $inst in $keep} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    error "[$inst getName]: $master has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "[$inst getName]: SDF${edge}x${drive}_$suffix is not in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[input_iterm $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block_db $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [input_iterm $scan_flop $pin] connect $net
    }
  }
  [input_iterm $scan_flop SE] connect $scan_enable
  incr swapped
}

set report [open [file join $dir swap.rpt] w]
puts $report "flops swapped to scan twins: $swapped"
puts $report "reset synchronizer flops kept plain: [llength $keep]"
foreach inst $keep {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts [exec cat [file join $dir swap.rpt]]
global_connect

set problems [concat [require_constrained $dir {*/SI}] [supply_problems]]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "scan swap: [llength $problems] problem(s)"
}
save_stage scan
