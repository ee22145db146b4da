# Common setup for every stage of the layout flow
set flow_dir [file dirname [file normalize [info script]]]
set block $::env(BLOCK)
set build_dir [file normalize $::env(BUILD_DIR)]
source [file join $flow_dir $block setup.tcl]

proc stage_dir {stage} {
  set dir [file join $::build_dir $stage]
  file mkdir $dir
  return $dir
}

# Cell flavours named in the netlist, so that repair keeps to them
proc netlist_flavours {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set flavours {}
  foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
    if {[lsearch -exact $flavours $tag] < 0} {
      lappend flavours $tag
    }
  }
  if {$flavours eq {}} {
    error "no standard cells found in $netlist"
  }
  return [lsort $flavours]
}

# Liberty files of one corner (SS, FF or TT) for the flavours in use, the
# standard cells first, because the first library sets the time unit (ps)
proc corner_libraries {corner} {
  set files {}
  foreach tag $::flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    foreach pattern $::slow_library_patterns {
      set pattern [string map [list VT $vt _SS_ _${corner}_] $pattern]
      set found [glob -nocomplain [file join $::platform_dir lib NLDM $pattern]]
      if {[llength $found] != 1} {
        error "corner $corner: [llength $found] Liberty files match $pattern"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files [file join $::platform_dir lib NLDM $macro.lib]
  }
  return $files
}

# With more than one corner, each gets its own libraries. The SRAMs have a
# typical view only, which serves every corner under its own derate.
proc read_libraries {{corners SS}} {
  global platform_dir
  set flavours [netlist_flavours $::env(NETLIST)]
  set ::flavours $flavours
  read_lef $::tech_lef
  foreach tag $flavours {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }

  if {[llength $corners] == 1} {
    foreach path [corner_libraries $corners] {
      read_liberty $path
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach path [corner_libraries $corner] {
        read_liberty -corner $corner $path
      }
    }
  }
  set ::corners $corners
}

proc read_constraints {} {
  # Derates are set ahead of the SDC, so that its own values win
  set_timing_derate -early [expr {1.0 - $::derate}]
  set_timing_derate -late [expr {1.0 + $::derate}]
  foreach macro $::macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early [expr {1.0 - $::macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $::macro_derate}] $cells
  }
  read_sdc_checked $::env(SDC)
  source [file join $::platform_dir setRC.tcl]
  set dont_use {}
  foreach pattern $::dont_use_patterns {
    foreach tag $::flavours {
      lappend dont_use ${pattern}_ASAP7_75t_$tag
    }
  }
  set_dont_use $dont_use
}

proc load_stage {stage {corners SS}} {
  read_libraries $corners
  read_db [file join $::build_dir $stage $::block.odb]
  read_constraints
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db [file join $dir $::block.odb.partial]
  file rename -force [file join $dir $::block.odb.partial] [file join $dir $::block.odb]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Timing summary at the slow corner
proc report_stage_timing {dir} {
  set path [file join $dir timing.rpt]
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "[file tail $dir]: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
}

proc report_stage_area {dir} {
  report_design_area > [file join $dir area.rpt]
  report_cell_usage >> [file join $dir area.rpt]
}

# Unconstrained ends and names that match nothing stop the flow. Before the
# chains are stitched, the open scan inputs (allowed) are the only exception.
proc require_constrained {dir {allowed {}}} {
  set path [file join $dir constraints.rpt]
  set text [sta::redirect_string_begin]
  check_setup -verbose
  set text [sta::redirect_string_end]
  set channel [open $path w]
  puts $channel $text
  close $channel
  report_checks -unconstrained -path_delay max -group_path_count 5 >> $path

  set problems {}
  set heading ""
  set items {}
  foreach line [concat [split $text "\n"] {{Warning: end}}] {
    if {[regexp {^\s+(\S+)} $line -> item]} {
      lappend items $item
      continue
    }
    if {$heading ne ""} {
      set kept {}
      foreach item $items {
        set excused 0
        if {[string match -nocase "*unconstrained endpoint*" $heading]} {
          foreach pattern $allowed {
            if {[string match $pattern $item]} {
              set excused 1
            }
          }
        }
        if {!$excused} {
          lappend kept $item
        }
      }
      if {[llength $kept] > 0 || [llength $items] == 0} {
        lappend problems "$heading ([llength $kept] not excused, first: [lrange $kept 0 2])"
      }
    }
    set heading ""
    set items {}
    if {[regexp {^Warning: (.*)$} $line -> message] && $message ne "end"} {
      set heading $message
    }
  }
  foreach query $::unmatched_queries {
    lappend problems "SDC query matches nothing: $query"
  }
  set channel [open $path a]
  puts $channel "\nFlow verdict: [llength $problems] problem(s)"
  if {[llength $allowed] > 0} {
    puts $channel "Unconstrained pins excused at this stage: $allowed"
  }
  foreach problem $problems {
    puts $channel "  $problem"
  }
  close $channel
  return $problems
}

# A query in the SDC that matches nothing is recorded, because it stops the flow
proc read_sdc_checked {path} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {[lsearch -exact $args -quiet] >= 0} {
        return $found
      }
      if {$found eq {}} {
        lappend ::unmatched_queries "QUERY $args"
      } elseif {[lsearch -glob $args -*] < 0} {
        foreach pattern [concat {*}$args] {
          if {[uplevel 1 [list ::unchecked_QUERY -quiet $pattern]] eq {}} {
            lappend ::unmatched_queries "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query {}
    rename ::unchecked_$query $query
  }
  if {$status} {
    error $message
  }
}

# Macros inside the core, on the manufacturing grid, apart from each other
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "macro $name overlaps [$other getName]"
      }
    }
  }
  return $problems
}

# Every supply pin of every instance on a supply net
proc supply_problems {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  return $problems
}

# Supply nets joined from their pins down to every placed cell and macro
proc grid_problems {} {
  set problems {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      lappend problems "supply net $net is not fully connected: $connected"
    }
  }
  return $problems
}

# Setup and hold at each loaded corner, one line each, into summary.rpt
proc report_corner_timing {dir label} {
  set path [file join $dir summary.rpt]
  set channel [open $path a]
  foreach corner $::corners {
    set line [format "%-10s %-4s setup wns %8.1f tns %10.1f  hold wns %7.1f tns %8.1f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $channel $line
    puts $line
  }
  close $channel
}

# Skew and latency of each clock at each corner
proc report_clock_tree {dir} {
  set path [file join $dir clock.rpt]
  foreach corner $::corners {
    report_clock_skew -corner $corner -digits 1 >> $path
    report_clock_skew -hold -corner $corner -digits 1 >> $path
    report_clock_latency -corner $corner -digits 1 >> $path
  }
}

# Utilization: cells without taps or fill, and macros, over the core
proc report_utilization {dir} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set path [file join $dir utilization.rpt]
  set report [open $path w]
  puts $report [format "core               %10.2f um2" $core_area]
  puts $report [format "standard cells     %10.2f um2" $cell_area]
  puts $report [format "taps               %10.2f um2" $tap_area]
  puts $report [format "macros             %10.2f um2" $macro_area]
  puts $report [format "utilization        %10.2f %% (cells and macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "with taps          %10.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  close $report
  puts [exec cat $path]
}

# A stage behind the clock tree. Parasitics are in place before the SDC is
# read, because its port budgets take the clock arrivals at that moment.
proc load_clocked_stage {stage corners parasitics} {
  read_libraries $corners
  read_db [file join $::build_dir $stage $::block.odb]
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { read_extracted_parasitics [file join $::build_dir $stage $::block.spef] }
    default { error "unknown parasitics $parasitics" }
  }
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
}

# Violations in a router report, one per marker. A report that is missing
# is an error, not a clean route.
proc router_violations {path} {
  if {![file readable $path]} {
    error "no router report at $path"
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set summary [open [file join [file dirname $path] summary.rpt] a]
  puts $summary "router violations: $count"
  close $summary
  return $count
}

# Extraction. The router's own extractor leaves the vias without resistance
# (its SPEF of the top of run T14 was byte for byte the same with the cut
# layers' resistance set), and read the top's worst hold at FF 17 ps and its
# worst setup at SS 24 ps lighter than the open extractor with the platform's
# via resistances, which reads as the sign-off does. The open tool therefore
# extracts, from a DEF of the database, with the LEFs that the session read
# and the via resistances of the platform's RC settings (setRC.tcl gives them
# in kilohms a cut; the cut layers take ohms).
proc platform_via_resistances {} {
  set channel [open [file join $::platform_dir setRC.tcl]]
  set text [read $channel]
  close $channel
  set resistances {}
  foreach {match layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    lappend resistances $layer [expr {1000.0 * $value}]
  }
  if {[llength $resistances] == 0} {
    error "no via resistances in [file join $::platform_dir setRC.tcl]"
  }
  return $resistances
}

proc extract_with_open_tool {def spef} {
  set lefs [list $::tech_lef]
  foreach tag {R L SL} {
    lappend lefs [file join $::platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    lappend lefs [file join $::platform_dir lef $macro.lef]
  }
  if {[info exists ::env(PART_LEF)]} {
    lappend lefs [file normalize $::env(PART_LEF)]
  }
  set command [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set log [file rootname $spef].extract.log
  file delete $spef
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) [file normalize $def]
  set ::env(EXTRACT_SPEF) [file normalize $spef]
  set ::env(EXTRACT_RULES) [file join $::platform_dir rcx_patterns.rules]
  set ::env(EXTRACT_VIAS) [platform_via_resistances]
  if {[catch {exec {*}$command -no_init -no_splash -exit -threads 1 [file join $::flow_dir extract.tcl] >& $log} message]} {
    error "extraction failed ($message); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no SPEF; see $log"
  }
}

# The timer takes extracted parasitics through a SPEF file, once for each
# loaded corner (read once, the fast corner kept other parasitics)
proc read_extracted_parasitics {path} {
  set def [file rootname $path].extract.def
  write_def $def
  extract_with_open_tool $def $path
  file delete $def
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $path
    }
  } else {
    read_spef $path
  }
}

# Shift mode's constraints in place of function mode's. The first set_mode
# of a session drops all that was read before it, so function mode cannot
# be timed again in the same session.
proc read_shift_constraints {} {
  set_mode shift
  set ::env(SIGNOFF_MODE) shift
  read_constraints
  set_propagated_clock [all_clocks]
}
