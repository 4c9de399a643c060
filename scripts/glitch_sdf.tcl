# ============================================================================
# glitch_sdf.tcl : partition delays at the typical corner
# ============================================================================

set netlist $::env(GLITCH_NETLIST)
set spef    $::env(GLITCH_SPEF)
set sdc     $::env(GLITCH_SDC)
set sdf     $::env(GLITCH_SDF)

file delete $sdf

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries typ
read_verilog $netlist
link_design acq_channel
read_spef $spef
read_sdc $sdc

# The SDC's variation derates would move every delay off its nominal value
unset_timing_derate

# ============================================================================
# Parasitics
# ============================================================================

# Every driver of a loaded net must carry its extracted parasitics, or its
# delays would come from the pin loads alone. The SRAMs' B_DOUT pins drive
# nets without loads, which have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "no parasitic annotation report"
}

set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "no parasitics: $name"
    }
  }
}
puts "GLITCH SDF drivers without parasitics: $listed, of which $unannotated drive a load"
if {$unannotated > 0 || [regexp {Found ([1-9]\d*) partially unannotated drivers} $annotation]} {
  error "loaded nets of $netlist lack parasitics in $spef"
}

# ============================================================================
# Delays
# ============================================================================

report_checks -path_delay max -group_path_count 1 -format end
write_sdf -divider . -digits 4 $sdf
puts "GLITCH SDF written: $sdf"
