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

proc read_libraries {} {
  global platform_dir
  set flavours [netlist_flavours $::env(NETLIST)]
  read_lef $::tech_lef
  foreach tag $flavours {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }

  # The standard cells go first, because the first library sets the time unit (ps)
  foreach tag $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    foreach pattern $::slow_library_patterns {
      read_liberty [glob [file join $platform_dir lib NLDM [string map [list VT $vt] $pattern]]]
    }
  }
  foreach macro $::macro_masters {
    read_liberty [file join $platform_dir lib NLDM $macro.lib]
  }
  set ::flavours $flavours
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

proc load_stage {stage} {
  read_libraries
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
