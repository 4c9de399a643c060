# ============================================================================
# acq_channel_views.tcl : partition LEF and timing view of one corner
# ============================================================================

source flow/open_design.tcl

# Parasitics extracted from the layout that the views describe
read_spef [file rootname $::env(FLOW_FROM)].spef

# The view is written without port drivers: write_timing_model would put
# the clock port's driver into every arc, where the top has its own tree
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name acq_channel_$corner -cell_name acq_channel $build_dir/views/acq_channel_$corner.lib

# Pins and obstructions from the final layout: Metal1 to Metal5 are
# closed to the top's wires. TopMetal1 holds only the supply straps, which
# the top's own straps continue over the partition, so it stays open.
if {$corner eq "slow"} {
  set lef_file $build_dir/views/acq_channel.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set lef_handle [open $lef_file]
  set lef [read $lef_handle]
  close $lef_handle
  regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;(?=\n\s*END)} $lef {} lef
  set lef_handle [open $lef_file w]
  puts -nonewline $lef_handle $lef
  close $lef_handle
}
