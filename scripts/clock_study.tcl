# ============================================================================
# clock_study.tcl : core clock tree of the top at one corner
# ============================================================================

set corner  $::env(STUDY_CORNER)
set odb     $::env(STUDY_ODB)
set spef    $::env(STUDY_SPEF)
set out     $::env(STUDY_OUT)
set view    $::env(STUDY_VIEW)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_liberty $view
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/acq_top_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out w]

# ============================================================================
# Arrivals at the top's own registers and the partitions' clock pins
# ============================================================================

set late {}
set early {}
set unclocked 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend late  $arrival
  lappend early [get_property $pin arrival_min_rise]
}
set late  [lsort -real $late]
set early [lsort -real $early]
set count [llength $late]
set sum 0.0
foreach arrival $late {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / $count}]
puts $report [format "%-5s registers %6d  late min %.3f mean %.3f max %.3f  early min %.3f  (ns, derated), %d without arrival" \
  $corner $count [lindex $late 0] $mean [lindex $late end] [lindex $early 0] $unclocked]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/core_clk]
    puts $report [format "%-5s %-11s clock pin late %.3f early %.3f" $corner [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# ============================================================================
# Tree from the port
# ============================================================================

# Buffer levels from the port to each register, clock gates counted as a
# level; the root is the first buffer
set level_of {}
set buffers_at {}
set sinks_at {}
set net [[$block findBTerm core_clk] getNet]
set frontier [list $net]
set level 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match *lgcp* $master] || [string match sg13g2_inv_* $master]} {
        dict lappend buffers_at $level "$master [$inst getName]"
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        dict incr sinks_at $level
      }
    }
  }
  set frontier $next
  incr level
}

set total 0
dict for {level entries} $buffers_at {
  set masters {}
  foreach entry $entries {
    dict incr masters [lindex $entry 0]
  }
  incr total [llength $entries]
  set sinks [expr {[dict exists $sinks_at $level] ? [dict get $sinks_at $level] : 0}]
  puts $report [format "level %2d  cells %5d  sinks %5d  %s" $level [llength $entries] $sinks $masters]
}
puts $report "tree cells $total, deepest level [expr {[dict size $buffers_at] - 1}]"

set root [lindex [lindex [dict get $buffers_at 0] 0] 1]
set root_inst [$block findInst $root]
set location [$root_inst getLocation]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
puts $report [format "root %s (%s) at %.1f %.1f um; port at %.1f %.1f um; die %.1f x %.1f um" $root \
  [[$root_inst getMaster] getName] [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
  [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}] \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]

# ============================================================================
# Clock power and register paths
# ============================================================================

# Clock network power at the corner, with the clocks' own activity
with_output_to_variable power_lines {
  report_power
}
set clock_power ""
foreach line [split $power_lines "\n"] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    puts $report [format "clock network power %.3f mW (internal %.3f, switching %.3f, leakage %.6f)" \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    set clock_power $total
  }
}
if {$clock_power eq ""} {
  error "no clock group in the power report"
}

# Worst setup path of every endpoint with its clock paths, for the shared
# and unshared clock path of each register group
if {$::env(STUDY_PATHS_JSON) ne ""} {
  sta::redirect_file_begin $::env(STUDY_PATHS_JSON)
  report_checks -path_delay max -format json -group_path_count 100000 -endpoint_path_count 1
  sta::redirect_file_end
}
close $report
