# ============================================================================
# spare_cells.tcl : spare cell clusters for metal-only ECOs
# ============================================================================

# Placement obstacles of a level in database units: macros and partitions,
# placement blockages and regions, as {kind xMin yMin xMax yMax}
proc spare_obstacles {block} {
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend obstacles [list region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

# Kind of the first obstacle that holds a point, or that a box overlaps.
# A point on an obstacle's edge counts as inside.
proc spare_point_obstacle {obstacles x y} {
  foreach obstacle $obstacles {
    lassign $obstacle kind lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return $kind
    }
  }
  return ""
}

proc spare_box_obstacle {obstacles x0 y0 x1 y1} {
  foreach obstacle $obstacles {
    lassign $obstacle kind lx ly ux uy
    if {$x0 < $ux && $x1 > $lx && $y0 < $uy && $y1 > $ly} {
      return $kind
    }
  }
  return ""
}

# Orientations of the rows under a box, bottom up, or nothing where a band
# of the box has no row that spans it whole
proc spare_box_rows {rows x0 y0 x1 y1 row_height} {
  set orients {}
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set found ""
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span lx ux orient
        if {$lx <= $x0 && $ux >= $x1} {
          set found $orient
          break
        }
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  return $orients
}

# Spare flops go on the clock. A clock gate, which has a GCLK pin, is tied
# like the logic.
proc spare_on_clock {master} {
  expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}
}

# Spare clusters on a grid over the standard-cell rows of a level. Each
# cluster holds the cells of the settings with every input on a tie cell
# and every output open. Returns the report lines.
proc place_spare_cells {block level} {
  global spare_cluster spare_tie spare_tie_loads spare_clock spare_pitch spare_reach spare_rows
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set clock_net [[$block findBTerm $spare_clock] getNet]

  set cells_before 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells_before
    }
  }

  # Row spans by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set obstacles [spare_obstacles $block]

  # Cluster members, tie cells included, spread over its rows widest first
  set members {}
  foreach {cell count reason} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      lappend members $cell
    }
  }
  set inputs 0
  foreach cell $members {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the libraries"
    }
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}
          && !([spare_on_clock $master] && [$term getName] eq "CLK")} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
  set widths {}
  foreach cell [concat $members [lrepeat $ties $spare_tie]] {
    lappend widths [list $cell [[$db findMaster $cell] getWidth]]
  }
  set row_widths [lrepeat $spare_rows 0]
  set row_cells [lrepeat $spare_rows {}]
  foreach entry [lsort -integer -decreasing -index 1 $widths] {
    lassign $entry cell width
    set narrowest 0
    for {set row 1} {$row < $spare_rows} {incr row} {
      if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
        set narrowest $row
      }
    }
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + $width}]
    lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
  }
  set box_width [tcl::mathfunc::max {*}$row_widths]
  set box_height [expr {$spare_rows * $row_height}]

  # Shifts from a grid point, nearest first, whole sites and rows
  set reach [expr {round($spare_reach * $dbu)}]
  set step [expr {4 * $site}]
  set shifts {}
  for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
      lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set shifts [lsort -integer -index 0 $shifts]

  # Grid points centred on the core
  set pitch [expr {round($spare_pitch($level) * $dbu)}]
  set grid_columns [expr {max(1, [$core dx] / $pitch)}]
  set grid_rows    [expr {max(1, [$core dy] / $pitch)}]
  set x_first    [expr {[$core xMin] + ([$core dx] - ($grid_columns - 1) * $pitch) / 2}]
  set y_first    [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]

  set skipped [dict create macro 0 blockage 0 region 0 rows 0]
  set cluster_lines {}
  set spares {}
  set tie_nets {}
  set clusters 0
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
      set x [expr {$x_first + $grid_column * $pitch}]
      set y [expr {$y_first + $grid_row * $pitch}]
      set kind [spare_point_obstacle $obstacles $x $y]
      if {$kind ne ""} {
        dict incr skipped $kind
        continue
      }

      # Nearest box on whole rows, clear of every obstacle
      set x0 [expr {[$core xMin] + round(($x - $box_width / 2.0 - [$core xMin]) / double($site)) * $site}]
      set y0 [expr {[$core yMin] + round(($y - $box_height / 2.0 - [$core yMin]) / double($row_height)) * $row_height}]
      set orients {}
      foreach shift $shifts {
        lassign $shift distance dx dy
        set bx [expr {$x0 + $dx}]
        set by [expr {$y0 + $dy}]
        if {[spare_box_obstacle $obstacles $bx $by [expr {$bx + $box_width}] [expr {$by + $box_height}]] ne ""} {
          continue
        }
        set orients [spare_box_rows $rows $bx $by [expr {$bx + $box_width}] [expr {$by + $box_height}] $row_height]
        if {[llength $orients]} {
          break
        }
      }
      if {![llength $orients]} {
        dict incr skipped rows
        continue
      }

      # Cells row by row from the box's west edge
      set name spare_$clusters
      set cluster_cells {}
      set tie_insts {}
      set counts [dict create]
      set row 0
      foreach cells $row_cells orient $orients {
        set cursor $bx
        foreach cell $cells {
          set master [$db findMaster $cell]
          set base [regsub {^sg13g2_} $cell {}]
          set index [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
          dict set counts $base [expr {$index + 1}]
          set inst [odb::dbInst_create $block $master ${name}_${base}_$index]
          if {$cell eq $spare_tie} {
            lappend tie_insts $inst
          } else {
            lappend cluster_cells $inst
          }
          $inst setOrient $orient
          $inst setLocation $cursor [expr {$by + $row * $row_height}]
          $inst setPlacementStatus PLACED
          [$inst findITerm VDD] connect $vdd
          [$inst findITerm VSS] connect $vss
          incr cursor [$master getWidth]
        }
        incr row
      }

      # Flops on the clock
      foreach inst $cluster_cells {
        if {[spare_on_clock [$inst getMaster]]} {
          [$inst findITerm CLK] connect $clock_net
        }
      }

      # Every other input on the tie cells, up to the fanout limit each
      set inputs {}
      foreach inst $cluster_cells {
        foreach pin [$inst getITerms] {
          set term [$pin getMTerm]
          if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend inputs $pin
          }
        }
      }
      set groups {}
      for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        lappend groups [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]]
      }
      set index 0
      foreach group $groups tie $tie_insts {
        set net [odb::dbNet_create $block ${name}_low_$index]
        incr index
        foreach pin [$tie getITerms] {
          if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            $pin connect $net
          }
        }
        foreach pin $group {
          $pin connect $net
        }
        lappend tie_nets $net
      }

      lappend spares {*}$cluster_cells {*}$tie_insts
      lappend cluster_lines [format "cluster %3d  at %8.2f %8.2f um  grid point %8.2f %8.2f um" \
        $clusters [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr clusters
    }
  }

  # Repair leaves the spares and their ties alone. The tree builder moves
  # the flops onto its leaf nets, which a dont_touch cell refuses, so the
  # flops stay free.
  set kept {}
  set free {}
  foreach inst $spares {
    if {[spare_on_clock [$inst getMaster]]} {
      lappend free [$inst getName]
    } else {
      lappend kept [$inst getName]
    }
  }
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  if {[llength $tie_nets]} {
    set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
  }

  # Report
  set by_cell [dict create]
  foreach inst $spares {
    dict incr by_cell [[$inst getMaster] getName]
  }
  set lines {}
  lappend lines [format "%-18s %6s  %s" cell count reason]
  foreach {cell count reason} [concat $spare_cluster [list $spare_tie $ties "ties every input low"]] {
    set placed_count [expr {[dict exists $by_cell $cell] ? [dict get $by_cell $cell] : 0}]
    lappend lines [format "%-18s %6d  %s" $cell $placed_count $reason]
  }
  lappend lines [format "%-18s %6d  in %d clusters, %.2f %% of the %d cells placed before them" \
    total [llength $spares] $clusters [expr {100.0 * [llength $spares] / $cells_before}] $cells_before]
  lappend lines [format "grid pitch %.1f um, %d of %d points used; skipped on a macro %d, blockage %d, region %d, no free rows within %.1f um %d" \
    $spare_pitch($level) $clusters [expr {$grid_columns * $grid_rows}] [dict get $skipped macro] \
    [dict get $skipped blockage] [dict get $skipped region] $spare_reach [dict get $skipped rows]]
  lappend lines [format "dont_touch on %d cells and %d tie nets; %d flops free, on %s" [llength $kept] [llength $tie_nets] [llength $free] $spare_clock]
  return [concat $lines $cluster_lines]
}
