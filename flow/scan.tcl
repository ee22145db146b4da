# Netlist tracing for scan insertion

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# What drives a net, looking through buffers and inverters: {port NAME},
# {inst INST} or {none}
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "" || $net eq "NULL"} {
      return {none}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return {none}
    }
    if {![is_buffer $driver]} {
      return [list inst $driver]
    }
    set net [[input_iterm $driver A] getNet]
  }
  return {none}
}

# The port whose clock reaches a flop, through buffers and clock gates
proc clock_root {flop} {
  set net [[input_iterm $flop CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [source_of $net]
    switch [lindex $source 0] {
      port { return [lindex $source 1] }
      none { return "" }
    }
    set driver [lindex $source 1]
    if {![is_clock_gate $driver]} {
      return ""
    }
    set net [[input_iterm $driver CLK] getNet]
  }
  return ""
}

# The two flops of each reset synchronizer: the first samples an
# asynchronous reset pin, the second samples the first
proc reset_synchronizer_flops {} {
  set first {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      lappend flops $inst
      set source [source_of [[input_iterm $inst D] getNet]]
      if {[lindex $source 0] eq "port" && [lindex $source 1] in $::asynchronous_inputs} {
        lappend first $inst
      }
    }
  }
  set second {}
  foreach inst $flops {
    set source [source_of [[input_iterm $inst D] getNet]]
    if {[lindex $source 0] eq "inst" && [lindex $source 1] in $first} {
      lappend second $inst
    }
  }
  if {[llength $first] != [llength $::asynchronous_inputs] || [llength $second] != [llength $first]} {
    error "found [llength $first] first and [llength $second] second reset synchronizer stages for [llength $::asynchronous_inputs] reset pins"
  }
  return [concat $first $second]
}

# A first synchronizer stage samples a flop of another clock within a few
# gates. The reset pins also reach every flop in test mode, past the reset
# synchronizers, which makes no flop a first stage.
proc is_first_stage {flop domain} {
  set pending [list [[input_iterm $flop D] getNet]]
  set seen [dict create]
  for {set level 0} {$level < 4 && [llength $pending] > 0} {incr level} {
    set next {}
    foreach net $pending {
      if {$net eq "" || $net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_flop $driver]} {
          if {[clock_root $driver] ne $domain} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan enable tree: levels and the largest fanout of each, into
# scan_enable.rpt. A tree of one level, or a net over the fanout limit, is a
# problem.
proc scan_enable_problems {dir} {
  set path [file join $dir scan_enable.rpt]
  set report [open $path w]
  set level 0
  set nets [list [port_net $::scan_enable_port]]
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
  puts [exec cat $path]
  if {$level < 2 || $widest_net > $::max_scan_enable_fanout} {
    return [list "scan enable has no buffer tree: $level levels, fanout up to $widest_net"]
  }
  return {}
}
