# Clock skew of the top's registers against each partition instance that they exchange data with, one corner a session

proc fail {message} {
  puts "FAIL clock skew check could not run: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

proc number {value what} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    fail "no figure for $what"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set corner [setting SKEW_CORNER]
if {$corner ni {SS FF}} {
  fail "SKEW_CORNER must be SS or FF, not $corner"
}
set bound [setting SKEW_BOUND_PS]
if {![string is double -strict $bound] || $bound <= 0} {
  fail "SKEW_BOUND_PS must be a positive number of ps, not $bound"
}
set out_dir [file join [setting SKEW_DIR] $corner]
file mkdir $out_dir
set started [clock seconds]
set clock_name clk
set part_master mdet_part

# Libraries of the corner
foreach path [setting ${corner}_LIBRARIES] {
  if {![string match *_${corner}_* [file tail $path]] && ![string match fakeram* [file tail $path]]} {
    fail "$path is no Liberty file of corner $corner"
  }
  if {[catch {read_liberty [readable $path]} message]} {
    fail "cannot read $path: $message"
  }
}
set view_path [readable [setting PART_VIEW]]
if {[file tail $view_path] ne "${part_master}_$corner.lib"} {
  fail "$view_path is not the $corner view of $part_master"
}
if {[catch {read_liberty $view_path} message]} {
  fail "cannot read $view_path: $message"
}

# Design, wires and clocks
set netlist [readable [setting TOP_NETLIST]]
if {[catch {read_verilog $netlist} message]} {
  fail "cannot read $netlist: $message"
}
if {[catch {link_design -no_black_boxes mdet_top} linked] || !$linked} {
  fail "mdet_top does not link"
}
set spef [readable [setting TOP_SPEF]]
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set ::clock_tree_built 1
set sdc [readable [setting SDC]]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq {}} {
  fail "the SDC defines no clock $clock_name"
}

# The skew is the tree's own, so the derates of the SDC are dropped. The
# early and late arrivals still differ by a few percent, and both the top's
# registers and the instances take their mean.
unset_timing_derate

# Instances and the view's clock tree path
set instances {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq $part_master} {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort -dictionary $instances]
if {$instances eq {}} {
  fail "no instance of $part_master in mdet_top"
}
set view_cell [get_lib_cells -quiet */$part_master]
if {[llength $view_cell] != 1 || [get_full_name $view_cell] ne "${part_master}_$corner/$part_master"} {
  fail "$part_master is not linked to its $corner view alone"
}
set roles {}
foreach arc_set [$view_cell timing_arc_sets] {
  if {[[$arc_set from] name] eq $clock_name && [[$arc_set to] name] eq $clock_name} {
    lappend roles [$arc_set role]
  }
}
foreach role {{min clock tree path} {max clock tree path}} {
  if {$role ni $roles} {
    fail "the $corner view has no $role arc on its $clock_name pin"
  }
}

# The timer keeps no figures for these arcs, so their rise tables are read
# from the view and looked up at the slew of the instance's clock pin, as
# the timer does for an internal latency.
proc matching_brace {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    set code [scan [string index $text $index] %c]
    if {$code == 123} {
      incr depth
    } elseif {$code == 125} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  fail "unbalanced braces in the view"
}

# The group that starts with a match of pattern, from its name to its closing brace
proc group_text {text pattern {start 0}} {
  if {![regexp -indices -start $start "$pattern\\s*\\x7b" $text match]} {
    return {}
  }
  return [list [string range $text [lindex $match 0] [matching_brace $text [lindex $match 1]]] \
    [expr {[lindex $match 1] + 1}]]
}

proc numbers_of {text} {
  set values {}
  foreach item [split [string map {\" {} \\ {} \n {}} $text] ,] {
    lappend values [number [string trim $item] "a table entry of the view"]
  }
  return $values
}

proc clock_tree_tables {path pin_name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set cell_group [group_text $text "\\mcell\\s*\\(\\s*\"?$::part_master\"?\\s*\\)"]
  if {$cell_group eq {}} {
    fail "no cell $::part_master in $path"
  }
  set pin_group [group_text [lindex $cell_group 0] "\\mpin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)"]
  if {$pin_group eq {}} {
    fail "no pin $pin_name in $path"
  }
  set pin_text [lindex $pin_group 0]
  set tables {}
  set position 0
  while {[set timing_group [group_text $pin_text {\mtiming\s*\(\s*\)} $position]] ne {}} {
    lassign $timing_group timing_text position
    if {![regexp {timing_type\s*:\s*"?(min_clock_tree_path|max_clock_tree_path)"?\s*;} $timing_text -> type]} {
      continue
    }
    if {![regexp {\mcell_rise\s*\(\s*(\w*)\s*\)} $timing_text -> template]
        || [set rise_group [group_text $timing_text {\mcell_rise\s*\([^)]*\)}]] eq {}} {
      fail "$type of $pin_name has no rise table in $path"
    }
    set rise_text [lindex $rise_group 0]
    if {![regexp {values\s*\(([^)]*)\)} $rise_text -> values_text]} {
      fail "$type of $pin_name has no values in $path"
    }
    if {![regexp {index_1\s*\(([^)]*)\)} $rise_text -> index_text]} {
      set template_group [group_text $text "\\mlu_table_template\\s*\\(\\s*$template\\s*\\)"]
      if {$template_group eq {} || ![regexp {index_1\s*\(([^)]*)\)} [lindex $template_group 0] -> index_text]} {
        fail "no index of template $template in $path"
      }
      if {![regexp {variable_1\s*:\s*input_net_transition\s*;} [lindex $template_group 0]]
          || [regexp {variable_2} [lindex $template_group 0]]} {
        fail "template $template of $type is not indexed by the input slew alone"
      }
    }
    set index [numbers_of $index_text]
    set values [numbers_of $values_text]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      fail "$type of $pin_name in $path is no one-dimensional table"
    }
    dict set tables $type [list $index $values]
  }
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $tables $type]} {
      fail "no $type table on $pin_name in $path"
    }
  }
  return $tables
}

# Linear in the slew, and beyond the table along its end segments
proc look_up {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set tables [clock_tree_tables $view_path $clock_name]

# Registers of the clock
set register_clock_pins [dict create]
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $part_master} {
    continue
  }
  dict set register_clock_pins [get_full_name $cell] $pin
}
if {[dict size $register_clock_pins] == 0} {
  fail "no register of mdet_top is clocked by $clock_name"
}

# Registers that exchange data with each instance
#
# Forward from the instance's outputs that its clock launches, to the data
# pins of the top's registers, and back from its inputs to the clock pins of
# the registers that launch them. The walks cross combinational cells only
# and stop at every register, clock gate and instance. What they reach apart
# from those registers (scan inputs, ports, other instances) is counted in
# the report.
proc tally {key} {
  dict incr ::others $key
}

proc cell_of {pin} {
  if {[sta::object_type $pin] ne "Pin" || [get_property $pin is_port]} {
    return {}
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

set exchange [dict create]
set others [dict create]
foreach instance $instances {
  set outputs {}
  set inputs {}
  foreach pin [get_pins $instance/*] {
    set port_name [get_property $pin name]
    if {$port_name eq $clock_name} {
      continue
    }
    switch [get_property $pin direction] {
      output {
        if {"$instance/$clock_name" in [names [get_fanin -to $pin -startpoints_only]]} {
          lappend outputs $pin
        }
      }
      input { lappend inputs $pin }
    }
  }
  if {$outputs eq {} || $inputs eq {}} {
    fail "$instance has no output launched by $clock_name or no input"
  }

  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set cell_name [cell_of $pin]
    if {$cell_name eq {}} {
      tally "$instance from, port"
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $part_master} {
      tally "$instance from, pin of an instance"
    } elseif {![dict exists $register_clock_pins $cell_name]} {
      tally "$instance from, pin of [get_property [get_cells -of_objects $pin] ref_name]"
    } elseif {[get_property $pin name] ne "D"} {
      tally "$instance from, register pin [get_property $pin name]"
    } else {
      dict set exchange $instance $cell_name from 1
    }
  }

  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set cell_name [cell_of $pin]
    if {$cell_name eq {}} {
      tally "$instance to, port"
    } elseif {[dict exists $register_clock_pins $cell_name]
              && [get_full_name [dict get $register_clock_pins $cell_name]] eq [get_full_name $pin]} {
      dict set exchange $instance $cell_name to 1
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $part_master} {
      tally "$instance to, pin of an instance"
    } elseif {[get_property $pin is_register_clock]} {
      tally "$instance to, register of another clock"
    } else {
      tally "$instance to, pin of [get_property [get_cells -of_objects $pin] ref_name]"
    }
  }
}

# Clock paths
#
# The drivers from the clock port to a clock pin, in the order of their
# arrival. The last cell that an instance's path shares with a register's
# is where their clocks part.
proc clock_path {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::clock_paths $key]} {
    return [dict get $::clock_paths $key]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} {
    fail "$key is on no net"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ordered {}
  if {[llength $drivers] > 1} {
    fail "the clock net of $key has [llength $drivers] drivers"
  }
  if {$drivers ne {}} {
    foreach driver [get_fanin -to $drivers] {
      if {[get_property $driver direction] ne "output" || [cell_of $driver] eq {}} {
        continue
      }
      set arrival [number [get_property $driver arrival_max_rise] "the clock at [get_full_name $driver]"]
      lappend ordered [list [get_full_name $driver] $arrival]
    }
  }
  set path {}
  foreach item [lsort -real -index 1 $ordered] {
    lappend path [lindex $item 0]
  }
  dict set ::clock_paths $key $path
  return $path
}
set clock_paths [dict create]

proc parting_cell {instance_path register_path} {
  set parting "clock port"
  foreach driver $instance_path {
    if {$driver ni $register_path} {
      break
    }
    set parting [regsub {/[^/]*$} $driver {}]
  }
  return $parting
}

# Parasitics of the clock nets
#
# A clock net that the SPEF leaves out would be timed as a bare pin-to-pin
# connection, so every driver on the measured clock paths must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "annotation report not understood"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}
if {[dict size $unannotated] < $unannotated_count + $partial_count} {
  fail "annotation report lists [dict size $unannotated] of [expr {$unannotated_count + $partial_count}] drivers"
}

# Arrivals
set register_lines [list "instance\tregister\tdirection\tarrival_early\tarrival_late\tskew"]
set summary_lines [list "$corner, ps, skew = top register arrival - instance register arrival, bound +-$bound"]
lappend summary_lines [format "%-8s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %9s  %s" instance clk_early clk_late \
  tree_min tree_max inst_reg registers to from min mean max outside "clocks part at"]
set patterns [dict create]
set checked_drivers [dict create $clock_name 1]
set failures {}
foreach instance $instances {
  set clock_pin [get_pins $instance/$clock_name]
  set early [number [get_property $clock_pin arrival_min_rise] "the clock at $instance"]
  set late [number [get_property $clock_pin arrival_max_rise] "the clock at $instance"]
  set slew_early [number [get_property $clock_pin slew_min_rise] "the clock slew at $instance"]
  set slew_late [number [get_property $clock_pin slew_max_rise] "the clock slew at $instance"]
  set tree_min [look_up [dict get $tables min_clock_tree_path] $slew_early]
  set tree_max [look_up [dict get $tables max_clock_tree_path] $slew_late]
  set instance_arrival [expr {($early + $tree_min + $late + $tree_max) / 2.0}]
  set instance_path [clock_path $clock_pin]
  foreach driver $instance_path {
    dict set checked_drivers $driver 1
  }

  if {![dict exists $exchange $instance]} {
    lappend failures "$instance $corner: no register of the top exchanges data with it"
    lappend summary_lines [format "%-8s %7.1f %7.1f %7.1f %7.1f %7.1f %7d" $instance $early $late $tree_min $tree_max \
      $instance_arrival 0]
    continue
  }
  set skews {}
  set count_to 0
  set count_from 0
  set early_registers {}
  set late_registers {}
  set parting [dict create]
  dict for {register directions} [dict get $exchange $instance] {
    set pin [dict get $register_clock_pins $register]
    set register_early [number [get_property $pin arrival_min_rise] "the clock at $register"]
    set register_late [number [get_property $pin arrival_max_rise] "the clock at $register"]
    set skew [expr {($register_early + $register_late) / 2.0 - $instance_arrival}]
    lappend skews $skew
    set direction [join [lsort [dict keys $directions]] +]
    if {[dict exists $directions to]} {
      incr count_to
    }
    if {[dict exists $directions from]} {
      incr count_from
    }
    if {$skew < -$bound} {
      lappend early_registers [list $register $skew]
    } elseif {$skew > $bound} {
      lappend late_registers [list $register $skew]
    }
    lappend register_lines [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $instance $register $direction $register_early $register_late $skew]

    set pattern [regsub -all {\[\d+\]} [regsub {\$_[A-Z_]+_$} $register {}] {[*]}]
    dict incr patterns [list $instance $direction $pattern]

    set register_path [clock_path $pin]
    dict incr parting [parting_cell $instance_path $register_path]
    foreach driver [concat $instance_path $register_path] {
      dict set checked_drivers $driver 1
    }
  }

  set parting_text {}
  foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $parting] {
    lappend parting_text "$cell ($count)"
  }
  lappend summary_lines [format "%-8s %7.1f %7.1f %7.1f %7.1f %7.1f %7d %7d %8d %8.1f %8.1f %8.1f %9d  %s" $instance \
    $early $late $tree_min $tree_max $instance_arrival [llength $skews] $count_to $count_from \
    [tcl::mathfunc::min {*}$skews] [mean $skews] [tcl::mathfunc::max {*}$skews] \
    [expr {[llength $early_registers] + [llength $late_registers]}] [join $parting_text {, }]]

  if {$early_registers ne {}} {
    lassign [lindex [lsort -real -index 1 $early_registers] 0] worst_register worst_skew
    lappend failures [format "%s %s: %d of %d registers clocked more than %.1f ps before the instance's registers, down to %.1f ps at %s" \
      $instance $corner [llength $early_registers] [llength $skews] $bound $worst_skew $worst_register]
  }
  if {$late_registers ne {}} {
    lassign [lindex [lsort -real -decreasing -index 1 $late_registers] 0] worst_register worst_skew
    lappend failures [format "%s %s: %d of %d registers clocked more than %.1f ps after the instance's registers, up to +%.1f ps at %s" \
      $instance $corner [llength $late_registers] [llength $skews] $bound $worst_skew $worst_register]
  }
}

foreach driver [dict keys $checked_drivers] {
  if {[dict exists $unannotated $driver]} {
    fail "the clock net of $driver has no parasitics in $spef"
  }
}

# Reports
lappend summary_lines "" \
  "Register names, by instance and direction (to: launches an input of the instance, from: captures one of its outputs)"
foreach key [lsort -dictionary [dict keys $patterns]] {
  lassign $key instance direction pattern
  lappend summary_lines [format "%-8s %-7s %5d  %s" $instance $direction [dict get $patterns $key] $pattern]
}
lappend summary_lines "" "Reached by the walks but not counted"
foreach key [lsort -dictionary [dict keys $others]] {
  lappend summary_lines [format "%5d  %s" [dict get $others $key] $key]
}
foreach {name lines} [list registers.tsv $register_lines summary.rpt $summary_lines] {
  set channel [open [file join $out_dir $name] w]
  puts $channel [join $lines "\n"]
  close $channel
}
puts [join $summary_lines "\n"]
foreach failure $failures {
  puts "FAIL $failure"
}
puts "clock skew $corner: [expr {[clock seconds] - $started}] s"
if {$failures ne {}} {
  exit 1
}
puts "PASS clock skew $corner: every register within $bound ps of its instance's registers"
