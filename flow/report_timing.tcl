# ============================================================================
# report_timing.tcl : slack, limits and clock figures of a stage
# ============================================================================

# Worst slack and total negative slack of each path group at one corner,
# as lines of the stage summary
proc slack_lines {corner side} {
  set lines {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-6s %-6s %-14s %9.3f ns  total %9.3f ns  failing %5d" $check $corner $group $worst $total $failing]
    }
  }
  return $lines
}

# Late rising arrival of a clock at a pin, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {[regexp [format {\(%s \^\) r [^:]+:(\S+)} $clock] $text -> late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

# Register clock pins of a clock that the tree balances: macros and clock
# gates left out
proc tree_sink_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Latency range and mean of the tree's sinks of each clock
proc latency_lines {corner} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [tree_sink_pins $name] {
      set arrival [clock_arrival $pin $name $corner]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%-6s %-6s %-14s %9.3f ns  range %6.3f to %6.3f ns  registers %5d" latency $corner $name $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
  return $lines
}

# Clock arrival at each SRAM's clock pins and its lead on the registers
proc sram_clock_lines {corner} {
  global sram_master sram_clock_pins
  set lines {}
  set block [ord::get_db_block]
  set times [lmap pin [tree_sink_pins core_clk] {clock_arrival $pin core_clk $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set name [$inst getName]
    set arrival [tcl::mathfunc::max {*}[lmap pin $sram_clock_pins {clock_arrival "$name/$pin" core_clk $corner}]]
    lappend lines [format "%-6s %-6s %-30s %6.3f ns  lead %6.3f ns" sram $corner $name $arrival [expr {$mean - $arrival}]]
  }
  return $lines
}

# Whole summary of a stage: slack at every corner, latencies, limit misses
proc report_stage_timing {file corners} {
  set lines {}
  foreach corner $corners {
    lappend lines {*}[slack_lines $corner max]
  }
  foreach corner $corners {
    lappend lines {*}[slack_lines $corner min]
  }
  foreach corner $corners {
    lappend lines {*}[latency_lines $corner]
  }
  foreach corner $corners {
    lappend lines {*}[sram_clock_lines $corner]
  }
  with_output_to_variable limits {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
  }
  set misses [regexp -all -line {\(VIOLATED\)} $limits]
  lappend lines [format "%-28s %d" "slew, load and fanout misses" $misses]
  set handle [open $file a]
  puts $handle [join $lines "\n"]
  close $handle
}
