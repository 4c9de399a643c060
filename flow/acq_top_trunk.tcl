# ============================================================================
# acq_top_trunk.tcl : core clock trunk along the top's strip
# ============================================================================

# Sets trunk_tap_nets and trunk_lines for cts.tcl. Every sink of the core
# clock port moves to its nearest tap, and the tree builder then works on
# the tap nets alone.

set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set core   [$block getCoreArea]
set trunk_master [$db findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets  {}

# One trunk buffer at a point, its input on a net; returns its output net
proc trunk_stage {name x y from {master ""}} {
  global block dbu db trunk_master trunk_cells trunk_nets row_height site_width core
  if {$master eq ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set row  [expr {round(($y - [$core yMin] / double($dbu)) / $row_height)}]
  set site [expr {round(($x - [$core xMin] / double($dbu) - [$master getWidth] / 2.0 / $dbu) / $site_width)}]
  $inst setLocation \
    [expr {[$core xMin] + round($site * $site_width * $dbu)}] \
    [expr {[$core yMin] + round($row * $row_height * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  [$inst findITerm A] connect $from

  # Instance and net names differ, since parasitics files name both alike
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Buffers evenly along a path of straight legs, the last at its end
proc trunk_run {prefix from points} {
  global trunk_segment
  set legs {}
  set length 0.0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr {$length + $leg}]
  }
  set steps [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set net $from
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start size
      if {$along <= $start + $size + 1e-6} {
        set part [expr {$size > 0 ? ($along - $start) / $size : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $part}]
        set y [expr {$y0 + ($y1 - $y0) * $part}]
        break
      }
    }
    set net [trunk_stage ${prefix}_$step $x $y $net]
  }
  return $net
}

# ============================================================================
# Strip geometry
# ============================================================================

set partitions {}
set strip_south [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
    set strip_south [expr {max($strip_south, [[$inst getBBox] yMax])}]
  }
}
set west    [expr {[$core xMin] / double($dbu)}]
set east    [expr {[$core xMax] / double($dbu)}]
set spine_y [expr {($strip_south + [$core yMax]) / 2.0 / $dbu}]
set centre  [expr {($west + $east) / 2.0}]

set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y   [expr {[$port_box yCenter] / double($dbu)}]
set column_x [expr {$west + 40.0}]

# ============================================================================
# Sinks off the port
# ============================================================================

set sinks {}
set partition_pins {}
foreach pin [$port_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend partition_pins [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } else {
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  $pin disconnect
}

# ============================================================================
# Entry
# ============================================================================

# The west column beside the partition row holds no cells, so the port's
# own wire climbs to the strip's corner, and one run of buffers takes the
# clock up to the spine and east to the strip's centre
set strip_corner [expr {$strip_south / double($dbu) + $row_height}]
set net [trunk_stage clock_trunk_port $column_x $strip_corner $port_net]
set centre_net [trunk_run clock_trunk_spine $net [list $column_x $strip_corner $column_x $spine_y $centre $spine_y]]

# ============================================================================
# Binary tree along the spine
# ============================================================================

# A node has one buffer for each branch, which drives the wire to the
# node below. The last level's buffers are the taps, whose nets the tree
# builder takes from there to the sinks. Each tap has a twin for the clock
# gates near it, so that a gate's clock comes early, from buffers that feed
# gates alone, and its registers, a gated tree further on, arrive not much
# later than the tap's registers without a gate.
set gate_taps {}
set nodes [list [list $centre $centre_net]]
set node_nets [dict create 0 $nodes]
set span [expr {$east - $west}]
for {set depth 1} {$depth <= $trunk_levels} {incr depth} {
  set offset [expr {$span / pow(2, $depth + 1)}]
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node x from
    foreach side {-1 1} {
      set name clock_trunk_${depth}_$index
      if {$depth == $trunk_levels} {
        set name clock_tap_$index
      }
      set child_x [expr {$x + $side * $offset}]
      lappend next [list $child_x [trunk_stage $name $x $spine_y $from]]
      if {$depth == $trunk_levels && $trunk_gate_taps} {
        lappend gate_taps [list $child_x [trunk_stage clock_gate_tap_$index $x $spine_y $from]]
      }
      incr index
    }
  }
  set nodes $next
  dict set node_nets $depth $nodes
}
set taps $nodes

# ============================================================================
# Sinks onto the taps
# ============================================================================

# Sinks in the strip go to the nearest tap, clock gates to the nearest gate
# tap. Registers in a column below the strip go to column taps, one for
# each band of the column's height, and the column's gates to a gate tap
# of their own, all fed from the last node above the column beside the
# strip's own taps.
set strip_sinks {}
set column_sinks {}
foreach sink $sinks {
  if {[lindex $sink 2] < $strip_south / double($dbu)} {
    lappend column_sinks $sink
  } else {
    lappend strip_sinks $sink
  }
}

proc nearest {items x} {
  set best ""
  set best_distance ""
  foreach item $items {
    set distance [expr {abs($x - [lindex $item 0])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

set tap_loads {}
set gate_sinks {}
foreach sink $strip_sinks {
  lassign $sink pin x y
  if {$trunk_gate_taps && [string match *lgcp* [[[$pin getInst] getMaster] getName]]} {
    set tap [lindex [nearest $gate_taps $x] 1]
    dict lappend gate_sinks [$tap getName] $sink
    continue
  }
  set tap [lindex [nearest $taps $x] 1]
  $pin connect $tap
  dict incr tap_loads [$tap getName]
}

set parents [dict get $node_nets [expr {$trunk_levels - 1}]]
foreach side {west east} {
  set members {}
  foreach sink $column_sinks {
    if {($side eq "west") == ([lindex $sink 1] < $centre)} {
      lappend members $sink
    }
  }
  if {![llength $members]} {
    continue
  }
  set parent [nearest $parents [lindex $members 0 1]]

  # The column's clock gates get a gate tap of their own
  if {$trunk_gate_taps} {
    set column_gates {}
    set column_registers {}
    foreach sink $members {
      if {[string match *lgcp* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
        lappend column_gates $sink
      } else {
        lappend column_registers $sink
      }
    }
    if {[llength $column_gates]} {
      set tap [trunk_stage clock_column_gate_tap_$side [lindex $parent 0] $spine_y [lindex $parent 1]]
      lappend gate_taps [list [lindex $parent 0] $tap]
      dict set gate_sinks [$tap getName] $column_gates
    }
    set members $column_registers
    if {![llength $members]} {
      continue
    }
  }

  set members [lsort -real -index 2 $members]
  set low  [lindex $members 0 2]
  set high [lindex $members end 2]
  set bands [expr {max(1, int(ceil(($high - $low) / $trunk_column_band)))}]
  for {set band 0} {$band < $bands} {incr band} {
    set tap [trunk_stage clock_column_tap_${side}_$band [lindex $parent 0] $spine_y [lindex $parent 1]]
    lappend taps [list [lindex $parent 0] $tap]
    set top [expr {$low + ($high - $low) * ($band + 1) / double($bands)}]
    while {[llength $members] && ([lindex $members 0 2] <= $top + 1e-6 || $band == $bands - 1)} {
      [lindex $members 0 0] connect $tap
      dict incr tap_loads [$tap getName]
      set members [lrange $members 1 end]
    }
  }
}

# ============================================================================
# Clock gates onto their taps
# ============================================================================

# A gate tap drives one buffer beside each cluster of at most clock_fanout
# gates, and the tree builder leaves these nets alone. A gate's clock then
# passes one cell between its tap and the gate, where the tree builder
# puts a root and a leaf buffer, so the gated registers, which are most of
# the top's, hang about 0.2 ns less below the trunk's root.
proc split_by_count {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_count [lrange $sorted 0 [expr {$half - 1}]] $most] \
                 [split_by_count [lrange $sorted $half end] $most]]
}

set gate_feed_nets {}
set feed_master [$db findMaster $trunk_gate_feed_buffer]
dict for {tap_name members} $gate_sinks {
  set tap [$block findNet $tap_name]
  set clusters [split_by_count $members $clock_fanout]
  if {[llength $clusters] > $clock_fanout} {
    error "$tap_name feeds [llength $members] clock gates, more than $clock_fanout clusters"
  }
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster]}]
    set feed [trunk_stage [string map {_clock {}} $tap_name]_feed_$index $x $y $tap $feed_master]
    foreach member $cluster {
      [lindex $member 0] connect $feed
    }
    lappend gate_feed_nets $feed
    dict set tap_loads [$feed getName] [llength $cluster]
    incr index
  }
  dict set tap_loads $tap_name [llength $clusters]
}

# ============================================================================
# Partition clock pins
# ============================================================================

# A partition's registers arrive 1.6 ns after its pin, so the pins are fed
# as early as the trunk allows: a run of its own from beside the port
# buffer along the partitions' north edges, with a repeater at each pin.
# Each pin has its own buffer a row above it.
set net [trunk_stage clock_partition_root [expr {$column_x + 10.0}] $strip_corner $port_net]
set index 0
foreach entry [lsort -real -index 1 $partition_pins] {
  lassign $entry pin x y
  set feed_y [expr {$y + $row_height}]
  set pin_net [trunk_stage clock_partition_$index $x $feed_y $net [$db findMaster $trunk_partition_buffer]]
  $pin connect $pin_net
  if {$index < [llength $partition_pins] - 1} {
    set net [trunk_stage clock_partition_run_$index $x [expr {$feed_y + $row_height}] $net]
  }
  incr index
}

# ============================================================================
# Wiring rule and hold on the trunk
# ============================================================================

# Gate taps and their feeds are wired without the rule, as the taps are
set unruled [concat [lmap tap $taps {lindex $tap 1}] [lmap tap $gate_taps {lindex $tap 1}] $gate_feed_nets]
create_ndr -name clock_trunk {*}$trunk_rule
foreach net $trunk_nets {
  if {[lsearch -exact $unruled $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]

set trunk_tap_nets [lmap tap $taps {[lindex $tap 1] getName}]
set taps [concat $taps $gate_taps]
set trunk_lines [list [format "%-34s %9d cells, %d taps, spine at %.2f um" "core clock trunk" \
  [llength $trunk_cells] [llength $taps] $spine_y]]
dict for {name loads} $tap_loads {
  lappend trunk_lines [format "%-34s %9d sinks" $name $loads]
}
