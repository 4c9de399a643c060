# ============================================================================
# place.tcl : placement, scan chains, repair and timing of a level
# ============================================================================

source flow/open_design.tcl
source flow/read_constraints.tcl

set place_dir $build_dir/place

# ============================================================================
# Global placement
# ============================================================================

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -density $place_density($level)

# ============================================================================
# Clock gates
# ============================================================================

source flow/clock_gates.tcl
set gate_lines [split_clock_gates $block]
set gate_report [open $place_dir/clock_gates.txt w]
puts $gate_report [join $gate_lines "\n"]
close $gate_report

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Spare cells
# ============================================================================

# Spare clusters for a metal-only ECO, added after the chains so that none
# joins one, and before repair, which their dont_touch keeps off them
source flow/spare_cells.tcl
set spare_lines [place_spare_cells $block $level]
set spare_report [open $place_dir/spare_cells.txt w]
puts $spare_report [join $spare_lines "\n"]
close $spare_report

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
lift_scan_case
buffer_ports
if {$level eq "acq_top"} {
  source flow/acq_top_place.tcl
}
source flow/scan_enable.tcl
set scan_lines [lmap port $scan_enable_ports($level) {build_scan_enable_tree $block $port}]
set scan_report [open $place_dir/scan_enable.txt w]
puts $scan_report [join $scan_lines "\n"]
close $scan_report
repair_design
restore_scan_case
detailed_placement
check_placement

# ============================================================================
# Checks
# ============================================================================

# Every endpoint constrained; asynchronous inputs carry bounds instead of delays
with_output_to_variable setup_messages {
  check_setup -verbose
}
puts -nonewline $setup_messages
set listed {}
set kind ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {![string match "*missing set_input_delay*" $kind] || $name ni $asynchronous_inputs($level)} {
      lappend listed "$kind $name"
    }
  }
}
if {[llength $listed]} {
  error "constraints leave [llength $listed] items open, first: [lindex $listed 0]"
}

# Every cell on the supplies
source flow/supplies.tcl
check_supplies $block

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source flow/report_placement.tcl

write_db $place_dir/$level.odb
write_def $place_dir/$level.def
write_verilog $place_dir/$level.v
source flow/report_power.tcl
