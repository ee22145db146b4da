# Repair on the routed top with extracted wires, rerouting only what the
# repair touched
source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir $block procs.tcl]
source [file join $flow_dir $block clock.tcl]
source [file join $flow_dir $block route.tcl]
# The stage runs in rounds, one session each, because a session cannot go
# back to function mode once shift mode is read (ECO_FROM and ECO_TO name
# the stage read and the one written)
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set dir [stage_dir $eco_to]
foreach name {summary.rpt clock.rpt clock_balance.rpt partition_paths.rpt partition_paths_full.rpt drc.rpt} {
  file delete [file join $dir $name]
}

load_clocked_top_stage $eco_from {SS FF} extracted
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
set block_db [ord::get_db_block]
report_corner_timing $dir routed

# Each net's pins and each cell's master and place, to find what changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set pins_before [net_pins]
set places_before [cell_places]

# Function mode, with the scan enable freed as in the earlier stages
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental

# The zones once more, on the extracted wires of the routed top, in the
# first round only. Balanced on global routes, the top's registers of run
# T8 stood 23 to 54 ps (mean of each instance) before their instances'
# registers at SS on the final wires. Balanced at SS alone on the extracted
# wires (run T9), they stood up to 57 ps after them at FF, so the buffers
# are counted against both corners.
if {$eco_from eq "route"} {
  # Zone roots within the straps' span
  # The last M7 strap pair stands 10.5 um inside the east edge, so the
  # rails east of it are fed from one side only. Zone roots that the tree
  # builder put there (BUFx12f, switching every cycle) dropped 2.3 to 2.5%
  # of the supply at sign-off, against 1.2 to 1.6% for the roots inside the
  # band (run REL1). Such a root is moved just inside the last strap here,
  # on the routed top, so that the tree itself stays as it was built (moved
  # before legalizing the tree, in run T17, the roots changed the tree and
  # the ECO no longer converged).
  set core [$block_db getCoreArea]
  set units [$block_db getDbUnitsPerMicron]
  set first_strap [expr {[$core xMin] + round($strap_offset * $units)}]
  set strap_step [expr {round($strap_pitch * $units)}]
  set last_strap [expr {$first_strap + (([$core xMax] - $first_strap) / $strap_step) * $strap_step}]
  set moved_roots 0
  foreach inst [$block_db getInsts] {
    if {![string match clkbuf_0_clock_zone_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside_x [expr {min($x, $last_strap - [[$inst getMaster] getWidth])}]
    if {$inside_x != $x} {
      $inst setLocation $inside_x $y
      incr moved_roots
    }
  }
  detailed_placement
  set summary [open [file join $dir summary.rpt] a]
  puts $summary "zone roots moved inside the last strap: $moved_roots"
  close $summary

  source [file join $dir arrivals_FF.tcl]
  set report [open [file join $dir trunk.rpt] w]
  puts $report "Zones on extracted wires, late arrivals at SS and FF"
  set padding [pad_zones_once $report $fast_arrivals]
  close $report
  global_connect
  set summary [open [file join $dir summary.rpt] a]
  puts $summary "delay buffers ahead of zone branches and taps: $padding"
  close $summary
}
# Rerouting the touched nets cost 29 to 55 ps of setup at SS against the
# estimate of the round before, so both repairs keep this much setup slack
set eco_setup_margin 25
# The sign-off's extraction read the slew of long nets up to 9% above the
# router's (run T11), so slew is repaired with a margin
repair_design -slew_margin 15
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin {*}$hold_repair_options
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $dir "repaired func"

# Shift mode takes its inputs at 0 ps and needs hold repair of its own
read_shift_constraints
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# Nets whose pins changed, or whose cells changed master or place, lose
# their wires and are routed again
set touched [dict create]
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}
set changed_cells 0
dict for {name place} [cell_places] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
    continue
  }
  incr changed_cells
  foreach iterm [[$block_db findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block_db findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set summary [open [file join $dir summary.rpt] a]
puts $summary "changed or new cells: $changed_cells, touched nets: [dict size $touched], wires removed: $rewired"
close $summary
global_route -end_incremental -verbose

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_time_limit $route_time_limit -output_drc [file join $dir drc.rpt] -verbose 1
save_stage $eco_to
write_def [file join $dir $block.def]

set violations [router_violations [file join $dir drc.rpt]]
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in [file join $dir drc.rpt]"
}

# The session is in shift mode by now; both modes are timed again on the
# new wires, one a session, by the stage's mode reports
read_extracted_parasitics [file join $dir $block.spef]
report_corner_timing $dir "eco shift"
report_utilization $dir
set problems [concat [require_constrained $dir] [supply_problems] [scan_enable_problems $dir]]

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "eco: [llength $problems] problem(s)"
}
