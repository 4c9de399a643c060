# ============================================================================
# scan_enable.tcl : scan enable trees built by location
# ============================================================================

# Under the functional constraints the scan ports are constants, so the
# placer and repair see no slew on their nets and grow them into long
# chains of small buffers. Each port's tree below its port buffer is
# therefore built again here: the loads are cut into clusters of at most
# the fanout limit, one buffer at the centre of each, then the buffers
# likewise until the port buffer drives one level. Buffers are then sized
# from the loads up until every pin of the tree meets the slew aim, which
# needs the port's case analysis lifted. Returns a line for the port.
proc build_scan_enable_tree {block port_name} {
  global scan_enable_fanout scan_enable_buffers scan_enable_slew
  set db [ord::get_db]
  set port [$block findBTerm $port_name]
  set root [$port getNet]

  # The port buffer, where there is one, stays as the root
  set port_buffer ""
  set loads {}
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0] getInst]
    set root [[$port_buffer findITerm X] getNet]
  }

  # The standing tree: its buffers go, its loads are kept, inverters and
  # what they drive among them
  set sinks {}
  set removed 0
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    $pin disconnect
  }
  set old_nets {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set inst [$pin getInst]
        set output [[$inst findITerm X] getNet]
        lappend nets $output
        lappend old_nets $output
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Clusters by location, level by level, up to the root
  set points {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend points [list $x $y $pin]
  }
  set master [$db findMaster [lindex $scan_enable_buffers 0]]
  set levels {}
  set level 0
  while {[llength $points] > $scan_enable_fanout} {
    set buffers {}
    set next {}
    set index 0
    foreach cluster [split_by_count $points $scan_enable_fanout] {
      lassign [centroid $cluster] x y
      set buffer [odb::dbInst_create $block $master ${port_name}_buffer_${level}_$index]
      $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      set net [odb::dbNet_create $block ${port_name}_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    lappend levels $buffers
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }

  # Repeaters on the long nets of each level, then the sizes from the
  # loads up, since a larger buffer loads the level above
  set order {}
  set repeaters 0
  foreach buffers $levels {
    foreach buffer $buffers {
      set chain [repeat_long_net $block $buffer ${port_name}_repeater]
      incr repeaters [llength $chain]
      lappend order {*}[lreverse $chain]
    }
    lappend order {*}$buffers
  }
  if {$port_buffer ne ""} {
    set chain [repeat_long_net $block $port_buffer ${port_name}_repeater]
    incr repeaters [llength $chain]
    lappend order {*}[lreverse $chain] $port_buffer
  }
  estimate_parasitics -placement
  foreach buffer $order {
    set size [lsearch $scan_enable_buffers [[$buffer getMaster] getName]]
    while {[worst_load_slew [[$buffer findITerm X] getNet]] > $scan_enable_slew && $size < [llength $scan_enable_buffers] - 1} {
      incr size
      $buffer swapMaster [$db findMaster [lindex $scan_enable_buffers $size]]
    }
  }
  set worst [worst_load_slew $root]
  foreach buffer $order {
    set worst [expr {max($worst, [worst_load_slew [[$buffer findITerm X] getNet]])}]
  }

  set count [tcl::mathop::+ {*}[lmap buffers $levels {llength $buffers}]]
  return [format "%-34s %9d  buffers in %d levels and %d repeaters for %d loads (%d removed), slew %.3f ns" \
    "$port_name tree" $count [llength $levels] $repeaters [llength $sinks] $removed $worst]
}

# Each load of a buffer's net farther than the reach from it gets a chain
# of repeaters spaced evenly along the way, horizontal leg first. Returns
# the repeaters from the buffer outwards.
proc repeat_long_net {block buffer prefix} {
  global scan_enable_reach scan_enable_buffers
  set master [[ord::get_db] findMaster [lindex $scan_enable_buffers 0]]
  set reach [expr {$scan_enable_reach * [$block getDbUnitsPerMicron]}]
  set net [[$buffer findITerm X] getNet]
  set start [$buffer getBBox]
  set x0 [$start xCenter]
  set y0 [$start yCenter]
  set added {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set box [[$pin getInst] getBBox]
    set dx [expr {[$box xCenter] - $x0}]
    set dy [expr {[$box yCenter] - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int(ceil($length / $reach)) - 1}]
    if {$count < 1} {
      continue
    }
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1)}]
      if {$along <= abs($dx)} {
        set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
        set y $y0
      } else {
        set x [expr {$x0 + $dx}]
        set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
      }
      set name ${prefix}_[llength [$block getInsts]]
      set repeater [odb::dbInst_create $block $master $name]
      $repeater setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm VDD] connect [$block findNet VDD]
      [$repeater findITerm VSS] connect [$block findNet VSS]
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block ${name}_net]
      [$repeater findITerm X] connect $feed
      lappend added $repeater
    }
    $pin disconnect
    $pin connect $feed
  }
  return $added
}

# Points cut across their longer side until each part holds at most the
# given count, all parts but one exactly that many
proc split_by_count {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set groups [expr {([llength $sorted] + $most - 1) / $most}]
  set half [expr {($groups / 2) * $most}]
  return [concat \
    [split_by_count [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [split_by_count [lrange $sorted $half end] $most]]
}

# Worst slew at the loads of a net, at any corner
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
  }
  return $worst
}
