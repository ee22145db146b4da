# Procedures of the top's flow

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

proc part_instances {} {
  set found {}
  foreach inst [insts_of_master $::part_master] {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "[$inst getName] has no index"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Rows that overlap a channel between two partitions
proc rows_in_channels {} {
  set boxes {}
  foreach inst [part_instances] {
    lappend boxes [$inst getBBox]
  }
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach lower $boxes {
      foreach upper $boxes {
        if {[$upper yMin] <= [$lower yMax]} {
          continue
        }
        if {[$box yMax] > [$lower yMax] && [$box yMin] < [$upper yMin] &&
            [$box xMax] > [$lower xMin] && [$box xMin] < [$lower xMax]} {
          incr count
        }
      }
    }
  }
  return $count
}

# The partitions have no timing view yet, so a register or output port that
# only a partition feeds has no arrival. Such an end is excused once its
# whole fan-in has been traced to partition pins, and the excused ends are
# counted in the report. Any other unconstrained end still stops the flow.
proc partition_fed_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set excused {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
      continue
    }
    set objects [get_pins -quiet $name]
    if {$objects eq {}} {
      set objects [get_ports -quiet $name]
    }
    if {$objects eq {}} {
      continue
    }
    set starts [get_fanin -to $objects -startpoints_only -only_cells]
    set partition_only [expr {[llength $starts] > 0}]
    foreach inst $starts {
      if {[get_full_name $inst] eq "" || [get_property $inst ref_name] ne $::part_master} {
        set partition_only 0
      }
    }
    if {$partition_only} {
      lappend excused $name
    }
  }
  return $excused
}

proc top_constraint_problems {dir} {
  set excused [partition_fed_endpoints]
  set patterns {}
  foreach name $excused {
    lappend patterns [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  }
  set problems [require_constrained $dir $patterns]
  set channel [open [file join $dir constraints.rpt] a]
  puts $channel "Ends fed only by partition pins, untimed until the partition has a timing view: [llength $excused]"
  close $channel
  return $problems
}
