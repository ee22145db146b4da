# Flat timing of mdet_top with its eight partitions, one mode and corner a session

proc fail {message} {
  puts stderr "flat timing: $message"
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

# Cell pins of a net, and with hierarchy the cell pins that an instance's
# pin on it leads to inside the instance
proc cell_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
      if {$inner ne {}} {
        set found [concat $found [cell_pins $inner $direction]]
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# Arrival of the rising clock edge, midway between early and late, at each
# register of one instance, of all partitions or of the top alone. SRAMs and
# clock gates are no sinks of a tree.
proc register_clock_arrivals {clock where} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set in_partition [regexp {^u_part\d+/} $name]
    switch -- $where {
      partitions { set wanted $in_partition }
      top { set wanted [expr {!$in_partition}] }
      default { set wanted [string match $where/* $name] }
    }
    if {!$wanted} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]
        || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {[dict size $arrivals] == 0} {
    fail "no registers of $where on $clock"
  }
  return $arrivals
}

proc register_clock_arrival {clock where} {
  set arrivals [register_clock_arrivals $clock $where]
  return [list [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}] [dict size $arrivals]]
}

# The top's register nearest the mean arrival of the top's registers, the
# first name in order on a tie
proc reference_register {clock} {
  set arrivals [register_clock_arrivals $clock top]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set chosen {}
  foreach name [lsort [dict keys $arrivals]] {
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$chosen eq {} || $offset < $nearest} {
      set chosen $name
      set nearest $offset
    }
  }
  return [list $chosen [dict get $arrivals $chosen] $mean [dict size $arrivals]]
}

proc read_corner_libraries {} {
  set corner [setting FLAT_CORNER]
  if {$corner ni {SS FF}} {
    fail "FLAT_CORNER must be SS or FF, not $corner"
  }
  foreach path [setting ${corner}_LIBRARIES] {
    if {![string match *_${corner}_* [file tail $path]] && ![string match fakeram* [file tail $path]]} {
      fail "$path is no Liberty file of corner $corner"
    }
    if {[catch {read_liberty [readable $path]} message]} {
      fail "cannot read $path: $message"
    }
  }
}

# Placed top
#
# Until the top is routed, its netlist and wires come from the placed
# database. Taps and other cells without a timing view are left out of the
# netlist, and the wires are estimated from the placement.
if {[info exists ::env(PLACED_TOP_DB)] && $::env(PLACED_TOP_DB) ne ""} {
  if {[catch {read_db [readable $::env(PLACED_TOP_DB)]} message]} {
    fail "cannot read $::env(PLACED_TOP_DB): $message"
  }
  read_corner_libraries
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq {}} {
        lappend physical [$master getName]
      }
    }
  }
  source [readable [file join [setting PLATFORM_DIR] setRC.tcl]]
  write_verilog -remove_cells $physical [setting TOP_NETLIST]
  estimate_parasitics -placement -spef_file [setting TOP_SPEF]
  if {![file exists [setting TOP_SPEF]]} {
    fail "no estimated parasitics written"
  }
  exit 0
}

set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set top_parasitics [setting TOP_PARASITICS]
if {$top_parasitics ni {extracted estimated}} {
  fail "TOP_PARASITICS must be extracted or estimated, not $top_parasitics"
}
set out_dir [file join [setting FLAT_DIR] $mode $corner]
file mkdir $out_dir
set started [clock seconds]

# Netlists
read_corner_libraries
foreach netlist [list [setting PART_NETLIST] [setting TOP_NETLIST]] {
  if {[catch {read_verilog [readable $netlist]} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes mdet_top} linked] || !$linked} {
  fail "mdet_top does not link"
}

set part_count 8
set instances {}
for {set index 0} {$index < $part_count} {incr index} {
  set instance [get_cells -quiet u_part$index]
  if {$instance eq {} || [get_property $instance ref_name] ne "mdet_part"} {
    fail "u_part$index is not an instance of mdet_part"
  }
  lappend instances u_part$index
}

# Parasitics
set part_spef [readable [setting PART_SPEF]]
foreach instance $instances {
  if {[catch {read_spef -path $instance $part_spef} message]} {
    fail "cannot read $part_spef into $instance: $message"
  }
}
set top_spef [readable [setting TOP_SPEF]]
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}

# Annotation
#
# A driver whose net has no load (the unused carry outputs of full adders)
# has no wire, so the extractor writes no net for it. Those are counted
# apart, and every other driver must be annotated in full.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "annotation report not understood"
}
set unloaded {}
set missing {}
set listed 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq {}} {
    fail "annotation report names an unknown driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne {}} {
    set loads [cell_pins $net input]
    if {[get_property $pin is_port]} {
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  }
  if {[llength $loads] == 0} {
    lappend unloaded $name
  } else {
    lappend missing $name
  }
}
if {$listed < $unannotated_count + $partial_count} {
  fail "annotation report lists $listed of [expr {$unannotated_count + $partial_count}] drivers"
}
set report [open [file join $out_dir annotation.rpt] w]
puts $report "top parasitics     $top_parasitics"
puts $report "unannotated        [llength $missing]"
puts $report "partially          $partial_count"
puts $report "without load       [llength $unloaded]"
foreach name $missing {
  puts $report "missing $name"
}
foreach name $unloaded {
  puts $report "unloaded $name"
}
close $report
if {[llength $missing] > 0 || $partial_count > 0} {
  fail "[llength $missing] driven nets without parasitics and $partial_count in part, first: [lrange $missing 0 4]"
}

# Interim top clock
#
# The placed top has no clock tree yet, so each clock pin of the top is one
# net to thousands of sinks, which the timer would time as a wire of several
# nanoseconds. Until the tree exists, the top's clock nets get no driver and
# no transition at their sinks, and the partitions' own trees start from
# there. The top's tree will balance its registers against those behind the
# partitions' clock pins, so its registers get a net delay of the mean clock
# arrival in the partitions, measured here on clocks of the SDC's names that
# the SDC then replaces.
set interim_latency {}
if {$top_parasitics eq "estimated"} {
  set ::skip_clock_driver 1
  foreach name {clk ring_clk} {
    set port [get_ports $name]
    set sinks($name) [cell_pins [get_nets -of_objects $port] input]
    set_assigned_delay -net -from $port -to $sinks($name) 0
    set_assigned_transition 0 $sinks($name)
    create_clock -name $name -period 10000 $port
  }
  set_propagated_clock [all_clocks]
  foreach name {clk ring_clk} {
    set latency [lindex [register_clock_arrival $name partitions] 0]
    set top_sinks {}
    foreach pin $sinks($name) {
      if {![regexp {^u_part\d+/} [get_full_name $pin]]} {
        lappend top_sinks $pin
      }
    }
    set_assigned_delay -net -from [get_ports $name] -to $top_sinks $latency
    lappend interim_latency $name [format %.1f $latency]
  }
}

# Constraints
#
# The port budgets count from a register of the top's own, the one nearest
# the mean clock arrival of the top's registers, as in the top's sign-off.
# That needs propagated clocks under the SDC's derates, so the SDC is read
# twice. The first read takes the clocks as ideal (the placed top's interim
# clocks too), so that no port delay gets a reference pin, because an input
# delay with one can't be replaced. The second names the chosen registers in
# port_reference_pin.
set sdc [readable [setting SDC]]
if {[all_clocks] ne {}} {
  unset_propagated_clock [all_clocks]
}
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

set references {}
foreach clock {clk ring_clk} {
  lassign [reference_register $clock] pin arrival mean count
  set ::port_reference_pin($clock) $pin
  lappend references $clock $pin $arrival $mean $count
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc again: $message"
}
set_propagated_clock [all_clocks]

# Corner summary
proc violating_endpoints {side} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return unknown
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_ends [violating_endpoints max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_ends [violating_endpoints min]
set summary [format "%-5s %-2s  setup wns %9s tns %12s ends %6d   hold wns %8s tns %10s ends %6d" \
  $mode $corner [slack_text $setup_wns] [slack_text $setup_tns] $setup_ends \
  [slack_text $hold_wns] [slack_text $hold_tns] $hold_ends]
foreach {clock pin arrival mean count} $references {
  append summary [format "\n%s %s  %s budgets from %s at %.1f ps, mean of %d top registers %.1f ps" \
    $mode $corner $clock $pin $arrival $count $mean]
}
if {$interim_latency ne {}} {
  append summary "\n$mode $corner  top clock nets ideal, top registers clocked at the partitions' mean arrival:"
  foreach {name latency} $interim_latency {
    append summary " $name $latency ps"
  }
}

# Verdict
#
# A session without a worst slack, or with the timer's infinite one because
# no path is constrained, fails like one that misses. NaN would stop expr,
# so it is caught here too.
set failures {}
foreach {side worst_slack violating} [list setup $setup_wns $setup_ends hold $hold_wns $hold_ends] {
  if {![string is double -strict $worst_slack] || [catch {expr {abs($worst_slack) < 1e20}} finite] || !$finite} {
    lappend failures "FAIL $mode $corner $side: no worst slack from the timer ('$worst_slack')"
  } elseif {$worst_slack < 0} {
    lappend failures [format "FAIL %s %s %s: worst slack %.1f ps, violating endpoints %d" \
      $mode $corner $side $worst_slack $violating]
  }
}
if {$failures eq {}} {
  append summary "\n$mode $corner  setup and hold met"
} else {
  append summary "\n[join $failures \n]"
}
set report [open [file join $out_dir summary.rpt] w]
puts $report $summary
close $report
puts $summary

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set report [open [file join $out_dir setup.rpt] w]
puts $report $text
close $report
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set report [open [file join $out_dir hold.rpt] w]
puts $report $text
close $report
with_output_to_variable text {
  report_clock_latency -digits 1
}
set report [open [file join $out_dir clock.rpt] w]
puts $report $text
close $report

# Partition pins
#
# For each data pin of each instance: the arrival, required time and slack
# at the first cell pin inside the instance (an input's loads, an output's
# driver), and the mean clock arrival at the instance's registers, against
# which the partition's own budgets count.
set report [open [file join $out_dir latency.tsv] w]
puts $report "instance\tmean_clock_arrival\tregisters"
foreach instance [concat $instances top] {
  lassign [register_clock_arrival clk $instance] mean count
  puts $report [format "%s\t%.2f\t%d" $instance $mean $count]
}
close $report

proc property_or_dash {pin name} {
  set value [get_property $pin $name]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

set clock_pins {clk ring_clk}
set report [open [file join $out_dir pins.tsv] w]
puts $report "instance\tport\tdirection\tpin\tarrival_max\trequired_max\tslack_max\tarrival_min\trequired_min\tslack_min"
foreach instance $instances {
  foreach boundary [get_pins $instance/*] {
    set port [get_property $boundary name]
    if {$port in $clock_pins} {
      continue
    }
    set direction [get_property $boundary direction]
    set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $boundary]]]
    if {$net eq {}} {
      fail "$instance/$port has no net inside"
    }
    set inside [cell_pins $net $direction]
    if {$inside eq {}} {
      fail "$instance/$port reaches no cell inside"
    }
    if {$direction eq "input"} {
      lappend input_loads($instance) {*}$inside
    }
    foreach pin $inside {
      set values {}
      foreach name {arrival_max required_max slack_max arrival_min required_min slack_min} {
        lappend values [property_or_dash $pin $name]
      }
      puts $report [join [concat [list $instance $port $direction [get_full_name $pin]] $values] "\t"]
    }
  }
}
close $report

# Instances
#
# Paths entering an instance pass one of its input pins and end inside, and
# paths leaving it start inside and pass one of its output pins, so a path
# that goes out through the top and back in counts as both. Paths inside
# start and end on its cells without leaving it: they are found with the
# cells behind its input pins disabled, which cuts every path from outside,
# and those arcs are enabled again at once. A slack of "-" means that no
# such path is timed.
#
# Each kind gets its worst path and the total and count of its violating
# endpoints, each endpoint at its worst slack within the kind.
proc kind_timing {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  set violations {}
  if {$worst ne {} && [lindex $worst 0] < 0} {
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      if {$slack < 0 && (![dict exists $violations $end] || $slack < [dict get $violations $end])} {
        dict set violations $end $slack
      }
    }
  }
  return [list $worst [tcl::mathop::+ 0.0 {*}[dict values $violations]] [dict size $violations]]
}

set kinds {inside entering leaving}
set report [open [file join $out_dir instances.tsv] w]
set paths_report [open [file join $out_dir instance_paths.rpt] w]
set table [open [file join $out_dir instances.rpt] w]
puts $report "instance\tclass\tside\tslack\tstartpoint\tendpoint"
puts $table [format "%-8s  %-8s  %9s  %10s  %10s  %9s  %10s  %9s" \
  instance kind setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends]
foreach instance $instances {
  set cells [get_cells $instance/*]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] in $clock_pins} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  foreach side {max min} {
    foreach class $kinds {
      switch $class {
        entering { set arguments [list -through $inputs -to $cells] }
        leaving { set arguments [list -from $cells -through $outputs] }
        inside { set arguments [list -from $cells -to $cells] }
      }
      if {$class eq "inside"} {
        set_disable_timing $input_loads($instance)
      }
      lassign [kind_timing $side {*}$arguments] worst tns($class,$side) ends($class,$side)
      if {$side eq "max" && $class ne "inside"} {
        with_output_to_variable text {
          report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 {*}$arguments
        }
        puts $paths_report "$instance, worst setup path $class\n$text"
      }
      if {$class eq "inside"} {
        unset_disable_timing $input_loads($instance)
      }
      if {$worst eq {}} {
        set wns($class,$side) -
        puts $report "$instance\t$class\t$side\t-\t-\t-"
        continue
      }
      lassign $worst slack start end
      set wns($class,$side) [format %.1f $slack]
      puts $report [format "%s\t%s\t%s\t%.1f\t%s\t%s" $instance $class $side $slack $start $end]
    }
  }
  foreach class $kinds {
    puts $table [format "%-8s  %-8s  %9s  %10.1f  %10d  %9s  %10.1f  %9d" $instance $class \
      $wns($class,max) $tns($class,max) $ends($class,max) $wns($class,min) $tns($class,min) $ends($class,min)]
  }
}
close $report
close $paths_report
close $table

puts "flat timing $mode $corner: [expr {[clock seconds] - $started}] s"

# The reports above are written whatever the verdict, so that a miss can be
# read in them
if {$failures ne {}} {
  puts [join $failures \n]
  exit 1
}
puts "$mode $corner  setup and hold met"
