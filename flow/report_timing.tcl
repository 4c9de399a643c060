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
  lappend lines {*}[gated_branch_lines [ord::get_db_block] $corners [file dirname $file]/gated_branches.txt]
  lappend lines [clock_network_line [ord::get_db_block]]
  with_output_to_variable limits {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
  }
  set misses [regexp -all -line {\(VIOLATED\)} $limits]
  lappend lines [format "%-28s %d" "slew, load and fanout misses" $misses]
  set handle [open $file a]
  puts $handle [join $lines "\n"]
  close $handle
}

# ============================================================================
# Gated branches
# ============================================================================

# Register clock pins below each clock gate, through the tree's buffers, by
# the gate's instance name
proc gated_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set load [$pin getInst]
        set master [$load getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          lappend pins [get_full_name [get_pins [string map {\\ \\\\} "[$load getName]/[[$pin getMTerm] getName]"]]]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
          lappend nets [[$load findITerm X] getNet]
        }
      }
    }
    if {[llength $pins]} {
      dict set branches [get_full_name [get_cells [string map {\\ \\\\} [$inst getName]]]] $pins
    }
  }
  return $branches
}

# Arrival spread between gated branches that exchange data. Two branches
# exchange data where a register of one feeds a functional input of a
# register of the other. Their spread is the largest difference of their
# mean clock arrivals over the tiles of the die that hold registers of
# both, capture less launch, so that neighbours on branches that the tree
# splits far apart are seen even where the branch means agree. One line a
# pair goes into the report, and the worst pair at each corner is returned.
proc gated_branch_lines {block corners file} {
  global chain_tile
  set branches [gated_branches $block]
  set tile [expr {round($chain_tile * [$block getDbUnitsPerMicron])}]

  set owner {}
  dict for {branch pins} $branches {
    foreach pin $pins {
      dict set owner [file dirname $pin] $branch
    }
  }

  # Pairs, with the number of register inputs that each feeds
  set pairs {}
  dict for {branch pins} $branches {
    set outputs {}
    foreach pin $pins {
      lappend outputs {*}[get_pins -of_objects [get_cells [file dirname $pin]] -filter "direction == output"]
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end lib_pin_name] in {SCD SCE}} {
        continue
      }
      set capture [get_full_name [get_property $end instance]]
      if {[dict exists $owner $capture] && [dict get $owner $capture] ne $branch} {
        dict incr pairs [list $branch [dict get $owner $capture]]
      }
    }
  }

  # Arrivals of each branch by tile and corner
  set tiled {}
  set clocks {}
  dict for {branch pins} $branches {
    set clock ""
    foreach candidate [all_clocks] {
      if {[clock_arrival [lindex $pins 0] [get_name $candidate] [lindex $corners 0]] ne ""} {
        set clock [get_name $candidate]
        break
      }
    }
    dict set clocks $branch $clock
    foreach pin $pins {
      set box [[[ord::get_db_block] findInst [string map {\\ {}} [file dirname $pin]]] getBBox]
      if {$box eq "NULL"} {
        continue
      }
      set key [list [expr {[$box xCenter] / $tile}] [expr {[$box yCenter] / $tile}]]
      foreach corner $corners {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          dict lappend tiled [list $branch $corner $key] $arrival
        }
      }
    }
  }
  set means {}
  dict for {entry times} $tiled {
    lassign $entry branch corner key
    dict set means $branch $corner $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  set handle [open $file w]
  puts $handle [format "%-58s %-58s %6s %s" launch capture inputs [join [lmap corner $corners {format "%9s" $corner}] " "]]
  set worst {}
  dict for {pair inputs} $pairs {
    lassign $pair launch capture
    if {[dict get $clocks $launch] ne [dict get $clocks $capture]} {
      set pairs [dict remove $pairs $pair]
      continue
    }
    set row [format "%-58s %-58s %6d" $launch $capture $inputs]
    foreach corner $corners {
      set spread 0.0
      if {[dict exists $means $launch $corner] && [dict exists $means $capture $corner]} {
        dict for {key late} [dict get $means $capture $corner] {
          if {[dict exists $means $launch $corner $key]} {
            set difference [expr {$late - [dict get $means $launch $corner $key]}]
            if {abs($difference) > abs($spread)} {
              set spread $difference
            }
          }
        }
      }
      append row [format " %6.3f ns" $spread]
      if {![dict exists $worst $corner] || abs($spread) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $spread $launch $capture]
      }
    }
    puts $handle $row
  }
  close $handle

  set lines {}
  foreach corner $corners {
    if {[dict exists $worst $corner]} {
      lassign [dict get $worst $corner] spread launch capture
      lappend lines [format "%-6s %-6s %-14s %9.3f ns  %s to %s, of %d pairs" spread $corner gated $spread $launch $capture [dict size $pairs]]
    }
  }
  return $lines
}

# Buffers of the clock nets by size, clock gates, and the nets' half
# perimeter length, which the routes exceed by their detours
proc clock_network_line {block} {
  set buffers {}
  set gates 0
  set length 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        dict incr buffers [string range [$master getName] 7 end]
      } elseif {[string match *lgcp* [$master getName]]} {
        incr gates
      }
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [[$pin getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach pin [$net getBTerms] {
      set box [$pin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] > 1} {
      set length [expr {$length + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $buffers]]
  set sizes [join [lmap {size number} [lsort -stride 2 -dictionary $buffers] {format "%s %d" $size $number}] ", "]
  return [format "%-28s %d  %s; %d clock gates; %.1f mm half perimeter" "clock buffers" $count $sizes $gates [expr {$length / 1000.0}]]
}
