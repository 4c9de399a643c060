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

# Electrical repair with the scan ports free. Under the functional
# constraints scan_en and scan_mode are constants, whose nets then carry no
# slew, so repair_design sizes their trees for load alone; sign-off times
# them in shift mode too. At a level that sets scan_free_repair, the case
# analysis is lifted around buffer_ports and repair_design, and then set
# again as the functional constraints have it.
proc lift_scan_case {} {
  global level scan_free_repair
  if {$scan_free_repair($level)} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
  }
}

proc restore_scan_case {} {
  global level scan_free_repair
  if {$scan_free_repair($level)} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
}

proc repair_design_scan_free {args} {
  lift_scan_case
  repair_design {*}$args
  restore_scan_case
}
