# ============================================================================
# route.tcl : global route, repair, antennas and detailed route of a level
# ============================================================================

source flow/open_design.tcl
source flow/report_timing.tcl

set route_dir $build_dir/route
file mkdir $route_dir
set summary_file $route_dir/summary.txt
file delete $summary_file $route_dir/violations.rpt

# Port budgets against the tree that the database holds
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# The top protects the nets that cross a partition's edge
if {$level eq "acq_top"} {
  source flow/acq_top_antennas.tcl
}

# ============================================================================
# Global route
# ============================================================================

# Overflow of one global route: tracks over capacity, summed over the
# congested gcells of its report. Markers of earlier routes, the placement's
# estimate among them, go first so that the report holds this route's alone.
proc route_with_overflow {block report args} {
  foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $report
  global_route -congestion_report_file $report -verbose {*}$args
  set overflow 0
  if {[file exists $report]} {
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [exec cat $report]] {
      incr overflow $tracks
    }
  }
  return $overflow
}

# The tracks themselves: detailed routing starts only where they suffice
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer 0.0
}
set overflow [route_with_overflow $block $route_dir/congestion_tracks.rpt]
if {$overflow > 0} {
  error "global route overflows the tracks by $overflow: see $route_dir/congestion_tracks.rpt"
}

# The routes that detailed routing follows hold resources back on the lower
# layers for pin access. Where the reserve overflows, the tracks still suffice.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reserve_overflow [route_with_overflow $block $route_dir/congestion.rpt -allow_congestion]

# ============================================================================
# Repair on global routes
# ============================================================================

# Repair only what the routes' wires take away, and route its changes again
estimate_parasitics -global_routing
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]
if {!$route_hold_repair($level)} {
  set hold_worst 0
}
set design_repair [llength $route_design_margins($level)]
if {$setup_worst < 0 || $hold_worst < 0 || $design_repair} {
  global_route -start_incremental
  if {$design_repair} {
    repair_design_scan_free {*}$route_design_margins($level)
  }
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_worst < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $route_dir/congestion.rpt
  estimate_parasitics -global_routing
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc $route_dir/violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# ============================================================================
# Reports
# ============================================================================

# Violations that the router left, and antenna faults
set violations 0
if {[file exists $route_dir/violations.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $route_dir/violations.rpt]]
}
set antenna_nets [check_antennas -report_file $route_dir/antennas.rpt]

set summary [open $summary_file w]
puts $summary [format "%-34s %9d" instances [llength [$block getInsts]]]
puts $summary [format "%-34s %9d" "global route overflow" $overflow]
puts $summary [format "%-34s %9d" "overflow of the reserve" $reserve_overflow]
puts $summary [format "%-34s %9d" "router violations" $violations]
puts $summary [format "%-34s %9d" "antenna nets" $antenna_nets]
close $summary

estimate_parasitics -global_routing
report_stage_timing $summary_file $corners
puts [exec cat $summary_file]

write_db $route_dir/$level.odb
write_def $route_dir/$level.def
source flow/report_power.tcl

# A route with violations or antenna faults stops the flow; its DEF stays for a look
if {$violations > 0 || $antenna_nets > 0} {
  error "detailed route leaves $violations violations and $antenna_nets antenna nets"
}
