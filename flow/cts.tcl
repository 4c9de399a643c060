# ============================================================================
# cts.tcl : clock trees, port budgets and timing repair of a level
# ============================================================================

source flow/open_design.tcl
source flow/read_constraints.tcl
source flow/clock_taps.tcl
source flow/report_timing.tcl
source flow/hold_margins.tcl

set cts_dir $build_dir/cts
file mkdir $cts_dir
set summary_file $cts_dir/summary.txt
file delete $summary_file

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Clock trees
# ============================================================================

set detached [detach_sram_clocks $block]

# The tree builder moves clock gates otherwise, up to a millimetre and a
# half from the cluster that placement put them beside, and their test
# enable pins then hang far from the scan enable leaf that feeds them
set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}

# The top's core clock reaches its registers through a trunk of its own,
# and the tree builder works below its taps. Once it is given nets, it
# builds on no others, so the other clocks and the gated nets are named too.
set tree_nets {}
set trunk_lines {}
if {$level eq "acq_top"} {
  source flow/acq_top_trunk.tcl
  set tree_nets $trunk_tap_nets
  foreach name {sample_clk fabric_clk} {
    lappend tree_nets [[[$block findBTerm $name] getNet] getName]
  }
  foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
  set tree_nets [list -clk_nets $tree_nets]
  set clock_buffers $trunk_tree_buffers
  set clock_root_buffer [lindex $trunk_tree_buffers end]
}

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_fanout \
  -max_skew $clock_max_skew \
  {*}$tree_nets
report_cts -out_file $cts_dir/tree.txt

foreach inst $gates {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
if {[llength $detached]} {
  set tap_lines [attach_sram_clocks $block $detached core_clk]
} else {
  set tap_lines {}
}
detailed_placement
check_placement

# ============================================================================
# Port budgets
# ============================================================================

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# The top holds its port buffers and hangs the partitions' clock pins
# higher in its tree where their inputs need it for hold
if {$level eq "acq_top"} {
  source flow/acq_top_cts.tcl
}

# ============================================================================
# Setup repair
# ============================================================================

# The scan enable trees that placement built for shift-mode slew are kept
# out of this stage's repairs, which see scan_en as a constant and would
# resize and rebuffer them for functional timing alone
set scan_tree [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^scan_(en|mode)_}]
if {[llength $scan_tree]} {
  set_dont_touch [get_cells $scan_tree]
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ============================================================================
# Hold repair
# ============================================================================

# The scan ports are left free here, so that shift paths along the chains
# get hold repair too; the inputs of SRAMs and partitions and the top's
# chain heads keep a larger hold margin.
set hold_margins [hold_margin_pins $block $level]
unset_case_analysis [get_ports {scan_mode scan_en}]
set_hold_margins $hold_margins $hold_margin

if {$level eq "acq_top"} {
  open_receiver_rows $block
}

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] [[$inst getMaster] getName]
}

estimate_parasitics -placement
repair_timing -hold -hold_margin [expr {$hold_margin + $tree_hold_extra($level)}]
detailed_placement
check_placement

# Share of the hold cells in the cell area, macros left out: the cells that
# hold repair added, and those that it sized into delay cells
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![dict exists $before_hold $name] || ([dict get $before_hold $name] ne [$master getName] && [string match *dlygate* [$master getName]])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100 * $hold_area / $cell_area}]

if {[llength $scan_tree]} {
  unset_dont_touch [get_cells $scan_tree]
}

# Back to the functional mode for the reports
unset_hold_margins $hold_margins
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set summary [open $summary_file w]
puts $summary [format "%-34s %9d" instances [llength [$block getInsts]]]
puts $summary [format "%-34s %9.0f um2" "cell area" $cell_area]
puts $summary [format "%-34s %9d  %.0f um2, %.2f %% of cell area (limit %.1f %%)" "hold cells" $hold_count $hold_area $hold_share $hold_share_limit]
foreach line [concat $trunk_lines $tap_lines] {
  puts $summary $line
}
close $summary
report_stage_timing $summary_file $corners
puts [exec cat $summary_file]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $cts_dir/worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $cts_dir/worst_hold.txt
report_clock_skew > $cts_dir/skew.txt

if {$hold_share >= $hold_share_limit} {
  error "hold cells take [format %.2f $hold_share] % of the cell area"
}

write_db $cts_dir/$level.odb
write_def $cts_dir/$level.def
