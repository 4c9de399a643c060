# ============================================================================
# acq_top_antennas.tcl : diodes on the nets that cross a partition's edge
# ============================================================================

# The partition's abstract states no gate or diffusion area on its pins, so
# the router's antenna check cannot see the gates behind a partition input,
# nor that a partition output joins its driver only on the pin's own layer.
# Each such net gets a diode before global routing: beside the partition's
# input pin, in the nearest row above the partition, and beside each gate
# of the top that a partition output drives. The receiver buses reach the
# partitions from their pins through the south margin, which has no rows,
# over a few microns of Metal4 alone, and get none.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster $antenna_diode]
set diodes 0

proc add_diode {block master net x y} {
  global diodes
  set diode [odb::dbInst_create $block $master "partition_diode_$diodes"]
  [$diode findITerm A] connect $net
  [$diode findITerm VDD] connect [$block findNet VDD]
  [$diode findITerm VSS] connect [$block findNet VSS]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {$y < [$box yCenter]} {
      continue
    }
    if {[$pin isInputSignal]} {
      add_diode $block $diode_master $net $x [expr {[$box yMax] + $row_height * $dbu}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set load_box [[$load getInst] getBBox]
          add_diode $block $diode_master $net [$load_box xMax] [$load_box yMin]
        }
      }
    }
  }
}

global_connect
detailed_placement
check_placement
puts "partition diodes: $diodes"
