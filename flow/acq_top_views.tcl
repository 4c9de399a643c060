# ============================================================================
# acq_top_views.tcl : top LEF and timing view of one corner
# ============================================================================

source flow/open_design.tcl

# Parasitics extracted from the layout that the views describe
read_spef [file rootname $::env(FLOW_FROM)].spef

# ============================================================================
# Constraints without port drivers
# ============================================================================

# write_timing_model would put the clock port's driver into every arc,
# where the chip has its own tree. The functional SDC and the project's
# files that it sources are copied without their set_driving_cell lines.
proc copy_without_drivers {from to} {
  set input [open $from]
  set output [open $to w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> sourced]} {
      set copy [file dirname $to]/[file tail $sourced]
      copy_without_drivers $sourced $copy
      set line "source $copy"
    }
    puts $output $line
  }
  close $input
  close $output
}

set sdc_dir $build_dir/views/sdc_$corner
file mkdir $sdc_dir
set sdc_file $sdc_dir/${level}_func.sdc
copy_without_drivers constraints/${level}_func.sdc $sdc_file

set ::clock_tree_built 1
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing|is dropped} $sdc_messages]} {
  error "$sdc_file names objects that the design does not have"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib

# Pins and obstructions from the layout. Every layer that the block uses
# is closed to the chip, TopMetal1 included, where only the supply straps
# stand. TopMetal2 carries nothing of the block and stays open.
if {$corner eq "slow"} {

  # The grid made the supply pins before the straps across the partitions
  # were drawn again over the die's full height. Those straps join the pins
  # here, so that the chip can reach them wherever its rails cross.
  set tm1 [[$block getTech] findLayer TopMetal1]
  set die_height [[$block getDieArea] dy]
  foreach net_name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    set pin_boxes {}
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set straps 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach piece [$wire getWires] {
        set corners [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
        if {![$piece isVia] && [$piece getTechLayer] eq $tm1 && [$piece getDY] == $die_height && $corners ni $pin_boxes} {
          odb::dbBox_create $bpin $tm1 {*}$corners
          incr straps
        }
      }
    }
    puts "$net_name: $straps full-height TopMetal1 straps in the pin"
  }

  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
