# ============================================================================
# acq_top_floorplan.tcl : top outline, partition row, keep-outs and pins
# ============================================================================

source flow/open_design.tcl
source flow/scan_swap.tcl
source flow/read_constraints.tcl
source flow/pins.tcl

set dbu [$block getDbUnitsPerMicron]

# Partitions in name order, antenna 0 first
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_channel"} {
    lappend named [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
set channel_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$channel_master getWidth]) / $dbu}]
set partition_height [expr {double([$channel_master getHeight]) / $dbu}]

# ============================================================================
# Outline
# ============================================================================

# Width from the row of partitions, channels and columns; height a third
set core_width [expr {$west_column + 4 * $partition_width + 3 * $channel_width + $east_column}]
set width [expr {$core_width + 2 * $top_inset_x}]
set rows [expr {round(($width / $top_aspect - 2 * $top_inset_y) / $row_height)}]
set height [expr {$rows * $row_height + 2 * $top_inset_y}]
set core_height [expr {$height - 2 * $top_inset_y}]
set south [expr {$south_rows * $row_height}]
set strip [expr {$core_height - $south - $partition_height}]

set core [list $top_inset_x $top_inset_y [expr {$width - $top_inset_x}] [expr {$height - $top_inset_y}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source flow/tracks.tcl

# The top's own cells against the strip and the columns, and the strip that
# they need at the strip density
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set own_area [expr {$core_width * $core_height - $row_width * ($partition_height + $south)}]
set strip_needed [expr {($cell_area / $strip_density - ($own_area - $core_width * $strip)) / $core_width}]
set outline [open $build_dir/floorplan/outline.txt w]
puts $outline [format "%-26s %12.2f x %.2f um" "partition" $partition_width $partition_height]
puts $outline [format "%-26s %12.0f um2" "top cells" $cell_area]
puts $outline [format "%-26s %12.2f x %.2f um" "die" $width $height]
puts $outline [format "%-26s %12.2f um" "north strip" $strip]
puts $outline [format "%-26s %12.2f um" "strip at [expr {$strip_density * 100}]%" $strip_needed]
puts $outline [format "%-26s %12.1f %%" "top cells over own area" [expr {100 * $cell_area / $own_area}]]
close $outline
puts [exec cat $build_dir/floorplan/outline.txt]

# ============================================================================
# Partition row
# ============================================================================

# On the south edge, antenna 0 at the west; partition and channel span a
# whole number of strap pitches, so the straps run on from one to the next
set x0 [expr {$top_inset_x + $west_column}]
set y0 [expr {$top_inset_y + $south}]
foreach partition $partitions {
  set x [expr {$x0 + [lsearch $partitions $partition] * ($partition_width + $channel_width)}]
  $partition setOrient R0
  $partition setLocation [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}]
  $partition setPlacementStatus FIRM
}

# Rows below the partition row are removed, so the margin there stays free
# for the receiver buses. The row along the partitions' north edge would
# lose its lower rail to them, and goes too, across the whole die.
cut_rows -halo_width_x $partition_inset_x -halo_width_y 0
set row_west [expr {[[[lindex $partitions 0] getBBox] xMin] - round($partition_inset_x * $dbu)}]
set row_east [expr {[[[lindex $partitions end] getBBox] xMax] + round($partition_inset_x * $dbu)}]
set row_south [[[lindex $partitions 0] getBBox] yMin]
set row_north [[[lindex $partitions 0] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] >= $row_west && [$box xMax] <= $row_east && [$box yMax] <= $row_south) || [$box yMin] == $row_north} {
    odb::dbRow_destroy $row
  }
}

# Channels stay free of top cells: no rows, and a placement blockage
foreach partition [lrange $partitions 0 end-1] {
  set east [[$partition getBBox] xMax]
  set next [[lindex $partitions [expr {[lsearch $partitions $partition] + 1}]] getBBox]
  set bottom [[$partition getBBox] yMin]
  set top [[$partition getBBox] yMax]
  odb::dbBlockage_create $block $east $bottom [$next xMin] $top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east && [$box xMax] <= [$next xMin] && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      odb::dbRow_destroy $row
    }
  }
}

# ============================================================================
# Regions
# ============================================================================

set west_edge [expr {round(($x0 - $partition_inset_x) * $dbu)}]
set east_edge [expr {[[[lindex $partitions end] getBBox] xMax] + round($partition_inset_x * $dbu)}]
set core_box [$block getCoreArea]
lassign $middle_region_size middle_width middle_height
set middle_x [expr {round(($width - $middle_width) / 2 * $dbu)}]
set middle_y [expr {round(($height - $top_inset_y - $strip / 2 - $middle_height / 2) * $dbu)}]
set region_box(west)   [list [$core_box xMin] [$core_box yMin] $west_edge [$core_box yMax]]
set region_box(east)   [list $east_edge [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set region_box(middle) [list $middle_x $middle_y [expr {$middle_x + round($middle_width * $dbu)}] [expr {$middle_y + round($middle_height * $dbu)}]]

foreach {name patterns} $top_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$region_box($name)
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members instances"
}

# ============================================================================
# Pins
# ============================================================================

# Receiver buses straight below their partition's pins
foreach partition $partitions {
  set antenna [lsearch $partitions $partition]
  foreach bit [port_bits $block rx${antenna}_data] {
    regexp {\[(\d+)\]} $bit -> index
    set pin_box [[lindex [[$channel_master findMTerm "rx_data\[$index\]"] getMPins] 0] getBBox]
    set x [expr {double([[$partition getBBox] xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2) / $dbu}]
    place_pin -pin_name $bit -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  }
}

# Result link at the east end of the south edge, below the east column
set result_bits [port_bits $block {
  result_valid result_ready result_detect result_beam result_lead result_peak result_window result_antenna
}]
set x [expr {$width - $top_inset_x - $east_column / 2 - ([llength $result_bits] - 1) * $pin_pitch_result / 2}]
set x [expr {round($x / $site_width) * $site_width}]
place_pin_run $result_bits $pin_layer_vertical $x 0 x $pin_pitch_result

# Clocks, resets, AHB-Lite, interrupt and scan up the west edge
set west_bits [port_bits $block {
  core_clk core_rst_n sample_clk sample_rst_n fabric_clk fabric_rst_n irq
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready
  ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata
  scan_mode scan_en scan_in scan_out
}]
set track [expr {$row_height / 9}]
set pitch [expr {floor($core_height / [llength $west_bits] / $track) * $track}]
place_pin_run $west_bits $pin_layer_horizontal 0 [expr {$top_inset_y + $pitch / 2}] y $pitch

# ============================================================================
# Result
# ============================================================================

write_db $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def
