# ============================================================================
# read_constraints.tcl : functional constraints, stopping on unmatched names
# ============================================================================

# A constraint that matches nothing stops the flow
set sdc_file constraints/${level}_func.sdc
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing|is dropped} $sdc_messages]} {
  error "$sdc_file names objects that the design does not have"
}
