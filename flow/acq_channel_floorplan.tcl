# ============================================================================
# acq_channel_floorplan.tcl : partition outline, SRAM stack and pins
# ============================================================================

source flow/open_design.tcl
source flow/scan_swap.tcl
source flow/read_constraints.tcl
source flow/pins.tcl

set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Area as the netlist enters the floorplan, scan flops in
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]

# Shape for the top's row: the widest partition whose row, with the
# channels and columns, gives a 3:1 die within the die limit. Partition and
# channel hold a whole number of TopMetal1 strap pitches, each a whole
# number of sites; the height is then enough whole rows for the target
# area, so that the utilization is at most the starting one.
set pitch_unit [expr {$straps_per_partition * $site_width}]
set extra_x [expr {3 * $channel_width + $west_column + $east_column + 2 * $top_inset_x}]
set units [expr {int(($die_limit / 3.0) ** 0.5 * 3.0 / 4 / $pitch_unit) + 1}]
while {$units > 0} {
  set width [expr {$units * $pitch_unit - $channel_width}]
  set core_width [expr {$width - 2 * $partition_inset_x}]
  set rows [expr {int(ceil($core_target / $core_width / $row_height))}]
  if {[info exists partition_rows]} {
    set rows $partition_rows
  }
  set height [expr {$rows * $row_height + 2 * $partition_inset_y}]
  set die_width [expr {4 * $width + $extra_x}]
  set top_rows [expr {round(($die_width / $top_aspect - 2 * $top_inset_y) / $row_height)}]
  set die_height [expr {$top_rows * $row_height + 2 * $top_inset_y}]
  if {$die_width * $die_height <= $die_limit} {
    break
  }
  incr units -1
}
set strip_height [expr {$die_height - 2 * $top_inset_y - $south_rows * $row_height - $height}]

set core [list $partition_inset_x $partition_inset_y [expr {$width - $partition_inset_x}] [expr {$height - $partition_inset_y}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source flow/tracks.tcl

lassign $core core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set outline [open $build_dir/floorplan/outline.txt w]
puts $outline [format "%-26s %12.0f um2" "standard cells" $cell_area]
puts $outline [format "%-26s %12.0f um2" "SRAMs" $macro_area]
puts $outline [format "%-26s %12.0f um2" "core at [expr {$start_utilization * 100}]%" $core_target]
puts $outline [format "%-26s %12.2f x %.2f um" "top die" $die_width $die_height]
puts $outline [format "%-26s %12.0f um2" "top die area" [expr {$die_width * $die_height}]]
puts $outline [format "%-26s %12.2f um" "north strip of the top" $strip_height]
puts $outline [format "%-26s %12.2f x %.2f um" "die" $width $height]
puts $outline [format "%-26s %12.2f um" "strap pitch" [expr {($width + $channel_width) / $straps_per_partition}]]
puts $outline [format "%-26s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $outline
puts [exec cat $build_dir/floorplan/outline.txt]
set start_limit [expr {[info exists partition_rows] ? $partition_start_limit : $start_utilization}]
if {$cell_area + $macro_area > $start_limit * $core_area} {
  error "the partition starts over [expr {$start_limit * 100}]% utilization"
}

# ============================================================================
# SRAM stack
# ============================================================================

# Macro 0 nearest the logic; every macro's pins face the channel below it
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend named [list [$inst getName] $inst]
  }
}
set srams [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
set sram_count [llength $srams]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

foreach sram $srams {
  set above [expr {$sram_count - 1 - [lsearch $srams $sram]}]
  set y [expr {$core_uy - ($above + 1) * $sram_height - $above * $sram_channel}]
  $sram setOrient $sram_orient
  $sram setLocation [expr {round($core_lx * $dbu)}] [expr {round($y * $dbu)}]
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Each macro inside the core, on the manufacturing grid, apart from the others
set grid [[$block getTech] getManufacturingGrid]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box xMin] < round($core_lx * $dbu) || [$box yMax] > round($core_uy * $dbu) || [$box yMin] < round($core_ly * $dbu)} {
    error "[$sram getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$sram getName] lies off the manufacturing grid"
  }
  foreach other $srams {
    if {$other ne $sram && [[[$other getBBox] getBox] overlaps [$box getBox]]} {
      error "[$sram getName] overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

# Receiver beat at the middle of the south edge
set rx_bits [port_bits $block rx_data]
set x [expr {$width / 2 - ([llength $rx_bits] - 1) * $pin_pitch_partition / 2}]
set x [expr {round($x / $site_width) * $site_width}]
place_pin_run $rx_bits $pin_layer_vertical $x 0 x $pin_pitch_partition

# Everything else on the north edge's free span beside the stack
set north_bits [port_bits $block {
  core_clk sample_clk core_rst_n sample_rst_n
  sample_run read_strobe read_group acc_enable acc_first acc_stream fifo_flush
  code_pos code_neg
  fifo_ready fifo_idle fifo_error
  stream_valid stream_group stream_data
  scan_en scan_mode scan_in scan_out
}]
set stack_east [expr {double([[[lindex $srams 0] getBBox] xMax]) / $dbu}]
set span_start [expr {ceil(($stack_east + $sram_halo_x + $pin_clearance) / $site_width) * $site_width}]
set span [expr {($core_ux - $span_start) / [llength $north_bits]}]
set pitch [expr {floor(min($span, $pin_pitch_partition) / $site_width) * $site_width}]
place_pin_run $north_bits $pin_layer_vertical $span_start $height x $pitch

# ============================================================================
# Result
# ============================================================================

write_db $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def
