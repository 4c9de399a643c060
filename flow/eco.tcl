# ============================================================================
# eco.tcl : last timing and limit repair on a routed level
# ============================================================================

source flow/open_design.tcl
source flow/report_timing.tcl
source flow/hold_margins.tcl

set eco_dir $build_dir/eco
file mkdir $eco_dir
set summary_file $eco_dir/summary.txt
set before_file $eco_dir/before.txt
file delete $summary_file $before_file $eco_dir/violations.rpt $eco_dir/antennas.rpt

# Margins of the earlier stages. A trial run may raise them to give the
# repair work on a layout that already meets them. Slew and load need no
# margin of their own: the constraints hold them to 90% of the Liberty
# limits, and the extraction here is scaled as sign-off's.
set eco_setup_margin $eco_margin(setup)
set eco_hold_margin  $eco_margin(hold,$level)
set eco_design_margins {}
if {[info exists ::env(FLOW_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(FLOW_SETUP_MARGIN)
}
if {[info exists ::env(FLOW_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(FLOW_HOLD_MARGIN)
}
if {[info exists ::env(FLOW_DESIGN_MARGINS)]} {
  set eco_design_margins $::env(FLOW_DESIGN_MARGINS)
}

# ============================================================================
# Procedures
# ============================================================================

# Extraction of the routed layout, one SPEF a corner, read by the timer.
# The rules hold a single process model, so each corner's file is the
# nominal one with its capacitance scaled as sign-off scales it; the top's
# long nets lost up to 0.3 ns of setup at the slow corner to that scaling.
proc read_extraction {eco_dir level corners} {
  global platform_dir extraction_scale
  extract_layout
  write_spef $eco_dir/$level.spef
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set scales [lmap corner $corners {string cat $corner = [dict get $extraction_scale $corner]}]
  exec $python scripts/spef_corners.py {*}[concat {*}[lmap scale $scales {list --corner $scale}]] \
    --output-dir $eco_dir $eco_dir/$level.spef
  foreach corner $corners {
    read_spef -corner $corner $eco_dir/${level}_$corner.spef
  }
}

# Functional constraints, with the port budgets taken from the tree's
# arrivals under the parasitics just read
proc functional_view {} {
  global hold_margins
  unset_hold_margins $hold_margins
  set ::clock_tree_built 1
  uplevel #0 source flow/read_constraints.tcl
  set_propagated_clock [all_clocks]
}

# Hold as the tree stage repairs it: scan ports free, so that the shift
# paths count, and the SRAM inputs held to their own margin
proc hold_view {} {
  global hold_margins eco_hold_margin
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set_hold_margins $hold_margins $eco_hold_margin
}


# Endpoints under a margin at one corner
proc misses {side corner margin} {
  llength [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
}

# Worst and total negative slack of each check at each corner
proc slack_figures {corners} {
  set figures {}
  foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
      lappend figures $check $corner [worst_slack $side -scene $corner] [total_negative_slack $side -scene $corner]
    }
  }
  return $figures
}

# Master and origin of an instance, and of every instance by name
proc instance_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin]
}

proc instance_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [instance_state $inst]
  }
  return $snapshot
}

# Instances sized, added and removed since a snapshot, by name
proc instance_changes {block snapshot} {
  set sized {}
  set added {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $snapshot $name]} {
      lappend added $name
    } elseif {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend sized $name
    }
  }
  set removed [lmap name [dict keys $snapshot] {
    if {[dict exists $seen $name]} continue
    set name
  }]
  return [list $sized $added $removed]
}

# Pins of every signal net, as sorted names
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap pin [$net getITerms] {
      string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
    }]
    foreach port [$net getBTerms] {
      lappend names [$port getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Delay cells of the tree stage's hold repair that stand on an end's setup
# path under the margin, each swapped for a buffer where the hold of every
# end through it still meets the margin at every corner on the extraction,
# and kept otherwise. Returns the names of the swapped cells.
proc relieve_hold_cells {setup_margin hold_margin corners} {
  global hold_relief_buffer
  set buffer [[ord::get_db] findMaster $hold_relief_buffer]
  set swapped {}
  set tried {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match *dlygate* [get_property $cell ref_name]] || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [[ord::get_db_block] findInst $name]
      set master [$inst getMaster]
      $inst swapMaster $buffer
      hold_view
      set met 1
      foreach corner $corners {
        set through [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1]
        foreach hold_path $through {
          if {[get_property $hold_path slack] < $hold_margin} {
            set met 0
          }
        }
      }
      functional_view
      if {$met} {
        lappend swapped $name
      } else {
        $inst swapMaster $master
      }
    }
  }
  return $swapped
}

# Repeaters of the runs that cross the top from a port or a partition pin,
# on every path under the margin at the slow corner, each taken to the
# strong size of its kind. Setup repair sizes them only as far as the
# top's own timing asks, which reads a partition through its view, and a
# run on buf_2 cells takes 0.6 to 0.9 ns a stage. Returns the swapped
# cells.
proc strengthen_runs {setup_margin} {
  global block run_sizes
  set swapped {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set run 0
    set cells {}
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[string first / $name] < 0} {
        set run 1
        continue
      }
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL"} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set run 1
      } elseif {[dict exists $run_sizes [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend cells $inst
      }
    }
    if {!$run} {
      continue
    }
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {![dict exists $run_sizes $master]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $run_sizes $master]]
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}

# ============================================================================
# Extracted timing before
# ============================================================================

# Clock pins with a larger hold margin, for the hold view
set hold_margins [hold_margin_pins $block $level]

read_extraction $eco_dir $level $corners
functional_view

set before_slack [slack_figures $corners]
report_stage_timing $before_file $corners
set setup_before [misses max slow $eco_setup_margin]
hold_view
set hold_before [lmap corner $corners {misses min $corner $eco_hold_margin}]
functional_view

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set start [instance_snapshot $block]
set start_pins [net_pins $block]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Slew, load and fanout
set snapshot [instance_snapshot $block]
repair_design_scan_free {*}$eco_design_margins
set repairs(design) [instance_changes $block $snapshot]

# Setup at the slow corner, first through the hold cells that it can spare
set snapshot [instance_snapshot $block]
set strengthened {}
if {$level eq "acq_top"} {
  set strengthened [strengthen_runs $eco_setup_margin]
}
set relieved [relieve_hold_cells $eco_setup_margin $eco_hold_margin $corners]
if {[misses max slow $eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
set repairs(setup) [instance_changes $block $snapshot]

# Hold at both corners. The repair also pads ends that meet the margin
# narrowly, hundreds of cells on a layout that has no miss, so it runs only
# where an end misses.
set snapshot [instance_snapshot $block]
hold_view
if {[tcl::mathop::+ {*}[lmap corner $corners {misses min $corner $eco_hold_margin}]]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
functional_view
set repairs(hold) [instance_changes $block $snapshot]

# Cells that the repairs added or resized take their load limits only from
# a new reading of the constraints, which functional_view has just made, so
# design repair runs once more
set snapshot [instance_snapshot $block]
repair_design_scan_free {*}$eco_design_margins

# A net that the repairs made has no extracted wire yet, so its loads are
# timed on the placement's estimate here. Design repair does not cut a
# routed wire for its length, and places a new buffer by its driver: on
# the first closed layout at 6.010 ns it put one 2 mm from four reset pins
# of u_detector.u_best_beam.u_best, which sign-off then found at 2.31 ns
# with 0.67 ns at the driver. Load pins over the constraints' slew limit
# get a buffer of their own at their centre, on the same net's driver.
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
set slow_loads {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] == 0 || [get_property $sta_pin direction] ne "input"} {
    continue
  }
  dict lappend slow_loads [get_full_name [get_nets -of_objects $sta_pin]] $pin
}
set slew_buffers 0
set microns [$block getDbUnitsPerMicron]
dict for {net pins} $slow_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation]
    set x [expr {$x + [lindex $location 0] / double($microns)}]
    set y [expr {$y + [lindex $location 1] / double($microns)}]
  }
  set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pins] -location $centre -buffer_name slew_split
  incr slew_buffers
}
puts "slew splits: $slew_buffers"
set repairs(limits) [instance_changes $block $snapshot]

# Legalize only what the repair changed or moved: every other cell is
# locked meanwhile, so that its wires stay as routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [instance_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Nets whose pins changed, and every net of a cell that was sized or moved,
# lose their wires and are routed again
set touched {}
foreach {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [instance_state $inst]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

if {[dict size $touched]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route \
    -output_drc $eco_dir/violations.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
}

set violations 0
if {[file exists $eco_dir/violations.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $eco_dir/violations.rpt]]
}
set antenna_nets [check_antennas -report_file $eco_dir/antennas.rpt]

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

source flow/supplies.tcl
check_supplies $block

# A net named like an instance is ambiguous in a parasitics file
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of an instance"
  }
}

# Layout files come before extraction, which drops the router's patches
write_db $eco_dir/$level.odb
write_def $eco_dir/$level.def
write_verilog $eco_dir/$level.v

# ============================================================================
# Extracted timing after
# ============================================================================

read_extraction $eco_dir $level $corners
functional_view

set after_slack [slack_figures $corners]
set setup_after [misses max slow $eco_setup_margin]
hold_view
set hold_after [lmap corner $corners {misses min $corner $eco_hold_margin}]
functional_view

# ============================================================================
# Reports
# ============================================================================

# Cell and hold areas as the hold-share check counts them: delay cells and
# the hold repair's buffers over the cells that are neither fill nor taps
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set fill_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP COVER}} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *dlygate* [$master getName]] || [regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100 * $hold_area / $cell_area}]

set summary [open $summary_file w]
puts $summary [format "%-34s %9d" instances [llength [$block getInsts]]]
puts $summary [format "%-34s %9.0f um2" "cell area, fill left out" $cell_area]
puts $summary [format "%-34s %9.0f um2" "fill area" $fill_area]
puts $summary [format "%-34s %9d  %.0f um2, %.2f %% of cell area (limit %.1f %%)" "hold cells" $hold_count $hold_area $hold_share $hold_share_limit]
puts $summary [format "%-34s %9d" "hold cells made buffers" [llength $relieved]]
puts $summary [format "%-34s %9d" "run repeaters sized up" [llength $strengthened]]
puts $summary [format "%-34s %9d" "nets routed again" [dict size $touched]]
puts $summary [format "%-34s %9d" "router violations" $violations]
puts $summary [format "%-34s %9d" "antenna nets" $antenna_nets]
puts $summary ""
puts $summary [format "%-8s %7s %7s %7s" repair sized added removed]
foreach phase {design setup hold limits} {
  lassign $repairs($phase) sized added removed
  puts $summary [format "%-8s %7d %7d %7d" $phase [llength $sized] [llength $added] [llength $removed]]
}
puts $summary ""
puts $summary [format "%-6s %-6s %7s %8s %8s" check corner margin before after]
puts $summary [format "%-6s %-6s %7.3f %8d %8d" setup slow $eco_setup_margin $setup_before $setup_after]
foreach corner $corners before $hold_before after $hold_after {
  puts $summary [format "%-6s %-6s %7.3f %8d %8d" hold $corner $eco_hold_margin $before $after]
}
puts $summary ""
puts $summary [format "%-6s %-6s %13s %13s %13s %13s" check corner "worst before" "worst after" "total before" "total after"]
foreach {check corner worst total} $before_slack {check_after corner_after worst_after total_after} $after_slack {
  puts $summary [format "%-6s %-6s %10.3f ns %10.3f ns %10.3f ns %10.3f ns" $check $corner $worst $worst_after $total $total_after]
}
puts $summary ""
close $summary
report_stage_timing $summary_file $corners
puts [exec cat $summary_file]

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/worst_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/worst_hold_$corner.txt
}

# A route with violations or antenna faults stops the flow; its DEF stays for a look
if {$violations > 0 || $antenna_nets > 0} {
  error "detailed route leaves $violations violations and $antenna_nets antenna nets"
}
if {$hold_share >= $hold_share_limit} {
  error "hold cells take [format %.2f $hold_share] % of the cell area"
}
