# Hand-off views of one level from its final database, one step a session
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $block route.tcl]
set has_partitions [info exists part_master]
if {$has_partitions} {
  source [file join $flow_dir $block procs.tcl]
}
set step $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set dir [stage_dir handoff]
set spef [file join $out spef $block.spef]

proc output_file {kind name} {
  set folder [file join $::out $kind]
  file mkdir $folder
  return [file join $folder $name]
}

# Masters by name pattern, from the database's libraries
proc masters_matching {patterns} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
          lappend names [$master getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# A copy of an SDC without its set_driving_cell commands, continued lines
# included
proc strip_driving_cells {source target} {
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set dropped 0
  set dropping 0
  foreach line $lines {
    if {!$dropping && [regexp {^\s*set_driving_cell\M} $line]} {
      set dropping 1
      incr dropped
    }
    if {$dropping} {
      set dropping [regexp {\\$} $line]
      continue
    }
    lappend kept $line
  }
  set channel [open $target w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $dropped
}

switch $step {
  layout {
    # Layout, netlists and parasitics
    read_db $database
    set fillers [masters_matching [lmap name $filler_masters {string cat $name _ASAP7_75t_*}]]
    set taps [masters_matching [list ${tap_master}_*]]
    if {$fillers eq {} || $taps eq {}} {
      error "no fill or tap masters in $database"
    }

    # DEF and netlists ahead of extraction, which drops the router's patches
    write_def [file join $dir $block.def]
    write_verilog -remove_cells [concat $fillers $taps] [output_file netlist $block.v]
    write_verilog -include_pwr_gnd -remove_cells $fillers [output_file netlist $block.pg.v]

    # The platform has one set of extraction rules, so one SPEF serves SS,
    # TT and FF. The open tool extracts it from the DEF, as in the flow's
    # final stage (extract_with_open_tool in common.tcl).
    set spef_file [output_file spef $block.spef]
    extract_with_open_tool [file join $dir $block.def] $spef_file
    # The extraction's log goes to the work folder, since the manifest lists
    # every file of the hand-off
    file rename -force [file rootname $spef_file].extract.log [file join $dir $block.extract.log]
  }

  liberty {
    # One corner a session: with more corners loaded, every model would take
    # the slow corner's clock to output. The SDC's driving cells are left out
    # too, or the clock port's would be counted into every arc.
    set corner $::env(HANDOFF_CORNER)
    read_libraries $corner
    if {$has_partitions} {
      read_partition_views
    }
    read_db $database
    read_spef $spef
    set sdc [file join $dir ${block}_views.sdc]
    set dropped [strip_driving_cells $::env(SDC) $sdc]
    puts "$sdc: $dropped set_driving_cell command(s) left out"
    set ::env(SDC) $sdc
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    report_checks -path_delay min_max -digits 1 > [file join $dir timing_$corner.rpt]
    write_timing_model -library_name ${block}_$corner [output_file lib ${block}_$corner.lib]

    # Insertion delay and skew from the clock pins, with the partitions'
    # own tree paths counted at their clock pins
    set report [open [output_file reports ${block}_clocks_$corner.rpt] w]
    puts $report "run $::env(HANDOFF_RUN), $block, corner $corner, mode func, clocks from the ports without a driving cell"
    foreach clock {clk ring_clk} {
      puts $report [format "mean register arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
    }
    close $report
    report_clock_latency -include_internal_latency -digits 1 >> [output_file reports ${block}_clocks_$corner.rpt]
    report_clock_skew -include_internal_latency -digits 1 >> [output_file reports ${block}_clocks_$corner.rpt]
  }

  sdc {
    # The committed SDC of one mode as the timer holds it after reading, so
    # that the mode, the port budgets' reference pins and the derates are
    # written out
    set mode $::env(SIGNOFF_MODE)
    read_libraries SS
    if {$has_partitions} {
      read_partition_views
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc_checked $::env(SDC)
    if {[llength $::unmatched_queries] > 0} {
      error "$::env(SDC): queries match nothing: [lrange $::unmatched_queries 0 4]"
    }
    set_propagated_clock [all_clocks]
    set written [file join $dir ${block}_$mode.sdc]
    write_sdc -no_timestamp $written

    # The written file must read back on the same design
    read_sdc_checked $written
    if {[llength $::unmatched_queries] > 0} {
      error "$written: queries match nothing: [lrange $::unmatched_queries 0 4]"
    }
    set channel [open $written]
    set text [read $channel]
    close $channel
    set channel [open [output_file sdc ${block}_$mode.sdc] w]
    puts $channel "# $block, mode $mode: $::env(SDC) as the timer read it on the final layout, hand-off run $::env(HANDOFF_RUN)"
    puts -nonewline $channel $text
    close $channel
  }

  default {
    error "unknown hand-off step $step"
  }
}
