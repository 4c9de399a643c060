# ============================================================================
# acq_top_grid.tcl : top power grid continuing the partitions' straps
# ============================================================================

source flow/open_design.tcl

# ============================================================================
# Supplies
# ============================================================================

# Cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps on the partitions' pitch and offset, so that they lie on
# the partitions' own supply pins and the chip's TopMetal2 can land on any
set dbu [$block getDbUnitsPerMicron]
set west_partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_channel" && ($west_partition eq "" || [[$inst getBBox] xMin] < [[$west_partition getBBox] xMin])} {
    set west_partition $inst
  }
}
set channel_master [$west_partition getMaster]
set strap_pitch [expr {double([$channel_master getWidth]) / $dbu + $channel_width}]
set strap_pitch [expr {$strap_pitch / $straps_per_partition}]
set tm1 [[$block getTech] findLayer TopMetal1]
set strap_x ""
foreach pin [[$channel_master findMTerm VDD] getMPins] {
  foreach shape [$pin getGeometry] {
    if {[$shape getTechLayer] eq $tm1 && ($strap_x eq "" || [$shape xCenter] < $strap_x)} {
      set strap_x [$shape xCenter]
    }
  }
}
set strap_x [expr {double([[$west_partition getBBox] xMin] + $strap_x) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set offset [expr {fmod($strap_x - $core_x, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

pdngen

# ============================================================================
# Straps across the partitions
# ============================================================================

# The grid stops short of each partition's edges, so each strap that meets
# a partition is drawn again as one piece over the die's full height,
# across the partition's TopMetal1 supply pin and under the same vias
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $channel_master} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set wires [[$block findNet $net_name] getSWires]
    foreach pin [[$channel_master findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] ne $tm1 || [$shape getDY] < [$box dy] / 2} {
          continue
        }
        set x_min [expr {[$box xMin] + [$shape xMin]}]
        set x_max [expr {[$box xMin] + [$shape xMax]}]
        foreach wire $wires {
          foreach piece [$wire getWires] {
            if {![$piece isVia] && [$piece getTechLayer] eq $tm1 && [$piece xMin] == $x_min && [$piece xMax] == $x_max} {
              odb::dbSBox_destroy $piece
            }
          }
        }
        odb::dbSBox_create [lindex $wires 0] $tm1 $x_min [$die yMin] $x_max [$die yMax] STRIPE
      }
    }
  }
}

# ============================================================================
# Checks
# ============================================================================

source flow/supplies.tcl
check_supplies $block -floorplanning

write_db $build_dir/grid/$level.odb
write_def $build_dir/grid/$level.def
