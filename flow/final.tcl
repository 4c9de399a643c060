# ============================================================================
# final.tcl : fill, final checks and extracted timing of a level
# ============================================================================

source flow/open_design.tcl
source flow/report_timing.tcl

set final_dir $build_dir/final
file mkdir $final_dir
set summary_file $final_dir/summary.txt
file delete $summary_file

# ============================================================================
# Fill
# ============================================================================

# Plain fill cells only: the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Checks
# ============================================================================

source flow/supplies.tcl
check_supplies $block

# A net named like an instance is ambiguous in a parasitics file
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of an instance"
  }
}

# Layout files come before extraction, which drops the router's patches
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_layout
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $summary_file w]
puts $summary [format "%-34s %9d" instances [llength [$block getInsts]]]
puts $summary [format "%-34s %9.0f um2" "cell area, fill left out" $cell_area]
puts $summary [format "%-34s %9.0f um2" "fill area" $fill_area]
close $summary
report_stage_timing $summary_file $corners
puts [exec cat $summary_file]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $final_dir/worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $final_dir/worst_hold.txt
