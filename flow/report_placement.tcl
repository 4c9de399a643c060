# ============================================================================
# report_placement.tcl : utilization, slack, congestion and worst paths
# ============================================================================

set summary [open $place_dir/summary.txt w]

# Cells and macros over the core
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $instance_area / ([$core dx] * double([$core dy]))}]
puts $summary [format "%-28s %10d" instances [llength [$block getInsts]]]
puts $summary [format "%-28s %10.1f %%" "cells and macros over core" $utilization]

# Worst slack and total negative slack of each path group, slow corner
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst ne ""} {
    puts $summary [format "%-28s %10.3f ns  total %10.3f ns" "setup $group" $worst $total]
  }
}

# Congestion by the global route estimate
with_output_to_variable route_messages {
  global_route -allow_congestion -verbose -congestion_report_file $place_dir/congestion.rpt
}
puts -nonewline $route_messages
foreach line [split $route_messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+(.*)$} $line -> usage overflow]} {
    puts $summary [format "%-28s %10s  overflow H / V / total %s" "global route usage" $usage $overflow]
  }
  if {[regexp {Tightest area (.*)$} $line -> area]} {
    puts $summary [format "%-28s %s" "global route tightest" $area]
  }
}
close $summary
puts [exec cat $place_dir/summary.txt]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $place_dir/worst_paths.txt
