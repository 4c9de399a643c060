# ============================================================================
# glitch_power.tcl : power of every partition cell from one run
# ============================================================================

set netlist $::env(GLITCH_NETLIST)
set spef    $::env(GLITCH_SPEF)
set sdc     $::env(GLITCH_SDC)
set saif    $::env(GLITCH_PIN_SAIF)
set table   $::env(GLITCH_POWER_TABLE)

file delete $table

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries typ
read_verilog $netlist
link_design acq_channel
read_spef $spef
read_sdc $sdc

# Slews at nominal delays, as the SDF was written
unset_timing_derate

# ============================================================================
# Activity
# ============================================================================

# The pin file holds a record for every connected pin, so nothing may be
# left to propagation
read_saif -scope top $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no activity annotation report"
}
if {$unannotated > 0} {
  error "$unannotated pins of $netlist have no activity in $saif"
}

report_power -digits 5

# ============================================================================
# Cells
# ============================================================================

set file [open $table.part w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage
  puts $file [format "%s\t%s\t%.6e\t%.6e\t%.6e" [get_full_name $instance] \
    [get_property $instance ref_name] $internal $switching $leakage]
}
close $file
file rename -force $table.part $table
puts "GLITCH POWER table written: $table"
