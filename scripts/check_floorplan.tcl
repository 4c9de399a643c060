# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

source flow/open_design.tcl
source flow/read_constraints.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

# Macros in name order: SRAMs in the partition, partitions at the top
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -index 0 $named] {lindex $pair 1}]

# ============================================================================
# Macros and keep-outs
# ============================================================================

set keep_outs {}
if {$level eq "acq_channel"} {
  set halo_x [expr {round($sram_halo_x * $dbu)}]
  set halo_y [expr {round($sram_halo_y * $dbu)}]
  set stack_height [expr {[llength $macros] * [[[lindex $macros 0] getMaster] getHeight] + ([llength $macros] - 1) * round($sram_channel * $dbu)}]
  foreach sram $macros {
    set box [$sram getBBox]
    if {[$sram getOrient] ne $sram_orient} {
      fault "[$sram getName] is turned [$sram getOrient], not $sram_orient"
    }
    if {[$box xMin] != [$core xMin] || [$box yMax] > [$core yMax] || [$box yMin] < [$core yMax] - $stack_height} {
      fault "[$sram getName] lies outside the stack in the north-west corner"
    }
    lappend keep_outs [list "halo of [$sram getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
} else {
  set south [expr {[$core yMin] + round($south_rows * $row_height * $dbu)}]
  set previous ""
  foreach partition $macros {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0"} {
      fault "[$partition getName] is turned [$partition getOrient], not R0"
    }
    if {[$box yMin] != $south} {
      fault "[$partition getName] is off the south row"
    }
    lappend keep_outs [list "area of [$partition getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$previous ne ""} {
      set gap [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
      if {$gap > $channel_limit || $gap < 0} {
        fault "channel west of [$partition getName] is $gap um wide, limit $channel_limit um"
      }
      lappend keep_outs [list "channel west of [$partition getName]" [[$previous getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
    set previous $partition
  }
}

foreach keep_out $keep_outs {
  lassign $keep_out name lx ly ux uy
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      fault "[$inst getName] lies in the $name"
      break
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

# The partition counts cells and SRAMs over its core; the top counts its own
# cells over the core less the partitions and channels
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
if {$level eq "acq_channel"} {
  set utilization [expr {($cell_area + $macro_area) / $free_area}]
} else {
  foreach keep_out $keep_outs {
    lassign $keep_out name lx ly ux uy
    set free_area [expr {$free_area - double($ux - $lx) * ($uy - $ly)}]
  }
  set utilization [expr {$cell_area / $free_area}]
}
lassign $utilization_band($level) low high
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# ============================================================================
# Pins and layers
# ============================================================================

foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set box [$port getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side other
  }
  set wanted [expr {$level eq "acq_channel" ? ([string match rx_data* $name] ? "south" : "north") : ([regexp {^(rx\d_data|result_)} $name] ? "south" : "west")}]
  if {$side ne $wanted} {
    fault "pin $name on the $side side, not $wanted"
  }
  if {$level eq "acq_channel" && $side eq "north" && [$box xMin] < [[[lindex $macros 0] getBBox] xMax]} {
    fault "pin $name lies over the SRAM stack"
  }
}

# Signal pins and global routes on Metal1 to Metal5 only
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
if {[[[$block getTech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] > $top_level} {
  fault "signal layers $signal_layers reach above $top_signal_layer"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      fault "net [$net getName] routed on [[$guide getLayer] getName]"
      break
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain traced from scan_in to scan_out through repair buffers: one
# clock, at most the limit, and no synchronizer's first stage at its end
proc chain_step {net bit} {
  set found {}
  set end 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$bit\]"} {
        set end 1
      }
    }
  }
  list $found $end
}

foreach {clock bits} $chains($level) {
  set domain {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[$block findInst [get_full_name $cell]] getName] 1
  }
  foreach bit $bits {
    set flops {}
    lassign [chain_step [[$block findBTerm "scan_in\[$bit\]"] getNet] $bit] next end
    while {[llength $next] == 1 && !$end && [llength $flops] <= [llength [$block getInsts]]} {
      set flop [lindex $next 0]
      lappend flops $flop
      lassign [chain_step [[$flop findITerm Q] getNet] $bit] next end
    }
    if {!$end || [llength $next]} {
      fault "chain $bit breaks or forks after [llength $flops] flops"
    }
    if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
      fault "chain $bit holds [llength $flops] flops, limit $chain_limit"
    }
    foreach flop $flops {
      if {![dict exists $domain [$flop getName]]} {
        fault "chain $bit of $clock holds [$flop getName] of another clock"
        break
      }
    }
    if {[llength $flops] && [string match *.meta\$* [[lindex $flops end] getName]]} {
      fault "chain $bit ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts [format "chain %2d %-11s %5d flops" $bit $clock [llength $flops]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "utilization %.3f, %d keep-outs, %d faults" $utilization [llength $keep_outs] [llength $faults]]
if {[llength $faults]} {
  error "floorplan check failed: [lindex $faults 0]"
}
