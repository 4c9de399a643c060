# ============================================================================
# clock_gates.tcl : clock gates copied out to their sink clusters
# ============================================================================

# Points {x y object} cut at the median of their longer side until each
# part spans at most the given length or holds too few points to cut again
proc split_points {points span least} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $points] < 2 * $least} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$half - 1}]] $span $least] \
    [split_points [lrange $sorted $half end] $span $least]]
}

# Mean location of points
proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# A gate whose registers spread wider than the span gets a copy for each
# cluster of them, placed at the cluster's centre and fed from the same
# clock, enable and test enable. The tree then carries the free clock out
# to each cluster, and registers of different gates that sit together
# share their tree down to the copies. Returns a line a gate that was split.
proc split_clock_gates {block} {
  global clock_gate_span clock_gate_least level
  if {$clock_gate_span($level) eq ""} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($clock_gate_span($level) * $dbu)}]
  set lines {}

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach pin [$gated getITerms] {
      if {[$pin isInputSignal]} {
        set box [[$pin getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $pin]
      }
    }
    if {![llength $points]} {
      continue
    }
    set clusters [split_points $points $span $clock_gate_least]
    set name [$gate getName]

    # The gate keeps the first cluster, and each other gets a copy
    set index 0
    foreach cluster $clusters {
      lassign [centroid $cluster] x y
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$index]
        foreach pin_name {CLK GATE SCE} {
          [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        [$copy findITerm VDD] connect [$block findNet VDD]
        [$copy findITerm VSS] connect [$block findNet VSS]
        set net [odb::dbNet_create $block ${name}_clock_$index]
        $net setSigType [$gated getSigType]
        [$copy findITerm GCLK] connect $net
        foreach point $cluster {
          set pin [lindex $point 2]
          $pin disconnect
          $pin connect $net
        }
      }
      set width [[$copy getMaster] getWidth]
      $copy setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      incr index
    }
    if {[llength $clusters] > 1} {
      lappend lines [format "%-58s %5d sinks in %2d clusters" $name [llength $points] [llength $clusters]]
    }
  }
  return $lines
}
