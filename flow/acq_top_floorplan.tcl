# ============================================================================
# acq_top_floorplan.tcl : top outline, partition row, keep-outs and pins
# ============================================================================

source flow/open_design.tcl
source flow/scan_swap.tcl
source flow/read_constraints.tcl
source flow/pins.tcl

set dbu [$block getDbUnitsPerMicron]

# Instances of a region: those named by its patterns and, with cones, the
# logic that serves them alone, every output of it loading members only
proc region_members {block patterns cones} {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        break
      }
    }
  }
  set changed $cones
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set loads 0
      set inside 1
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
          continue
        }
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            set inside [expr {$inside && [dict exists $members [$load getInst]]}]
          }
        }
      }
      if {$loads && $inside} {
        dict set members $inst 1
        set changed 1
      }
    }
  }
  return [dict keys $members]
}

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

# The top's own cells, scan flops in
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# East column: the result pins at their pitch, with a partition inset at
# each end
set result_bits [port_bits $block {
  result_valid result_ready result_detect result_beam result_lead result_peak result_window result_antenna
}]
set east_column [expr {ceil((([llength $result_bits] - 1) * $pin_pitch_result + 2 * $partition_inset_x) / $site_width) * $site_width}]

# West column: the AHB-Lite registers and the reset synchronizers, at the
# column density over the height of the partition row, and the wires of the
# west pins beside the row, which climb the column to the strip. They get
# under a third of the vertical tracks of Metal2 and Metal4, because the
# AHB-Lite buses fan out to every register of the column on the same
# tracks. The column keeps its planned width, so the pins are later spread
# over as much of the edge as leaves no more climbing wires than it holds.
set west_bits [port_bits $block {
  core_clk core_rst_n sample_clk sample_rst_n fabric_clk fabric_rst_n irq
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready
  ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata
  scan_mode scan_en scan_in scan_out
}]
set west_density 0.35
set west_share 0.3
set west_area 0.0
foreach inst [region_members $block [dict get $top_regions west] 0] {
  set master [$inst getMaster]
  set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height_top [expr {$partition_height + $south_rows * $row_height}]
set west_cells [expr {$west_area / $west_density / $row_height_top}]
set west_pitch [expr {double([[[$block getTech] findLayer Metal2] getPitch]) / $dbu}]
set climbing [expr {int(($west_column - $partition_inset_x) * 2 * $west_share / $west_pitch)}]
if {$west_cells + $partition_inset_x > $west_column} {
  error [format "the west column of %.2f um is under the %.2f um that its cells need" $west_column [expr {$west_cells + $partition_inset_x}]]
}

# Width from the row of partitions, channels and columns; height a third.
# The partitions and the 3:1 outline fix the north strip: it is what the
# height leaves above the row.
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

# Strip that the top needs: its cells at the strip density over the strip
# and the columns, and the wires that run along it at its busiest cut, on
# half of the horizontal tracks of Metal3 and Metal5. Those wires are the
# streams of two partitions, the inputs common to all four and the result
# bus on its way east.
set partition_outputs 0
set partition_inputs 0
foreach pin [$channel_master getMTerms] {
  if {[$pin getSigType] ne "SIGNAL" || [regexp {^(rx_data|scan_|core_clk|sample_clk)} [$pin getName]]} {
    continue
  }
  if {[$pin getIoType] eq "OUTPUT"} {
    incr partition_outputs
  } else {
    incr partition_inputs
  }
}
set through_wires [expr {2 * $partition_outputs + $partition_inputs + [llength $result_bits]}]
set track_pitch [expr {$row_height / 9}]
set through_share 0.5
set through_height [expr {$through_wires * $track_pitch / 2 / $through_share}]
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set column_area [expr {($west_column + $east_column) * $row_height_top}]
set cell_height [expr {($cell_area / $strip_density - $column_area) / $core_width}]
set strip_needed [expr {max($cell_height, $through_height)}]
set own_area [expr {$core_width * $core_height - $row_width * $row_height_top}]

set outline [open $build_dir/floorplan/outline.txt w]
puts $outline [format "%-34s %12.2f x %.2f um" "partition" $partition_width $partition_height]
puts $outline [format "%-34s %12.0f um2" "top cells" $cell_area]
puts $outline [format "%-34s %12.0f um2" "west column cells" $west_area]
puts $outline [format "%-34s %12.2f um" "west column for its cells" $west_cells]
puts $outline [format "%-34s %12d" "west pin wires the column holds" $climbing]
puts $outline [format "%-34s %12.2f um" "west column" $west_column]
puts $outline [format "%-34s %12.2f um" "east column" $east_column]
puts $outline [format "%-34s %12.2f x %.2f um" "die" $width $height]
puts $outline [format "%-34s %12.0f um2" "die area" [expr {$width * $height}]]
puts $outline [format "%-34s %12.2f um" "north strip" $strip]
puts $outline [format "%-34s %12.2f um" "strip for cells at [expr {$strip_density * 100}]%" $cell_height]
puts $outline [format "%-34s %12d" "wires along the strip" $through_wires]
puts $outline [format "%-34s %12.2f um" "strip for them on half the tracks" $through_height]
puts $outline [format "%-34s %12.1f %%" "top cells over own area" [expr {100 * $cell_area / $own_area}]]
close $outline
puts [exec cat $build_dir/floorplan/outline.txt]
if {$strip < $strip_needed} {
  error [format "the north strip of %.2f um is under the %.2f um that the top needs" $strip $strip_needed]
}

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
set edge_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] >= $row_west && [$box xMax] <= $row_east && [$box yMax] <= $row_south) || [$box yMin] == $row_north} {
    odb::dbRow_destroy $row
  } elseif {[$box yMin] == [[$block getCoreArea] yMin]} {
    set edge_row $row
  }
}

# Each receiver bus keeps the margin's lower row under its partition,
# whose rails stay clear of the partition, for the bus's port buffers and
# hold cells: a port meets a buffer of the top's own, not the partition's
# pin. Only the part below the bus is open to placement, so that no other
# logic is drawn into the margin. The rest is blocked until hold repair.
set rx_reach 40.0
set site_dbu [expr {round($site_width * $dbu)}]
set inset_dbu [expr {round($partition_inset_x * $dbu)}]
foreach partition $partitions {
  set pin_x {}
  foreach pin [$channel_master getMTerms] {
    if {[string match rx_data* [$pin getName]]} {
      set pin_box [[lindex [$pin getMPins] 0] getBBox]
      lappend pin_x [$pin_box xMin] [$pin_box xMax]
    }
  }
  set box [$partition getBBox]
  set origin [expr {([$box xMin] + $inset_dbu + $site_dbu - 1) / $site_dbu * $site_dbu}]
  set sites [expr {([$box xMax] - $inset_dbu - $origin) / $site_dbu}]
  set row_name "receiver_row_[lsearch $partitions $partition]"
  odb::dbRow_create $block $row_name [$edge_row getSite] $origin [[$block getCoreArea] yMin] \
    [$edge_row getOrient] HORIZONTAL $sites $site_dbu
  set open_west [expr {[$box xMin] + [tcl::mathfunc::min {*}$pin_x] - round($rx_reach * $dbu)}]
  set open_east [expr {[$box xMin] + [tcl::mathfunc::max {*}$pin_x] + round($rx_reach * $dbu)}]
  set row_top [expr {[[$block getCoreArea] yMin] + round($row_height * $dbu)}]
  odb::dbBlockage_create $block $origin [[$block getCoreArea] yMin] $open_west $row_top
  odb::dbBlockage_create $block $open_east [[$block getCoreArea] yMin] [expr {$origin + $sites * $site_dbu}] $row_top

  # The open part is fenced for the bus's port buffers, which placement
  # adds to it; repair buffers of other long nets stay out
  set region [odb::dbRegion_create $block receiver[lsearch $partitions $partition]]
  odb::dbBox_create $region $open_west [[$block getCoreArea] yMin] $open_east $row_top
  $region setRegionType EXCLUSIVE
}

# The margin has no other rows, but global placement sees free core there
# and draws logic into it, which legalization then drops into the receiver
# rows far from its loads: block the margin between the receiver rows
set receiver_rows {}
foreach row [$block getRows] {
  if {[string match receiver_row_* [$row getName]]} {
    lappend receiver_rows [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
  }
}
set free_from $row_west
foreach span [lsort -integer -index 0 $receiver_rows] {
  odb::dbBlockage_create $block $free_from [[$block getCoreArea] yMin] [lindex $span 0] $row_south
  set free_from [lindex $span 1]
}
odb::dbBlockage_create $block $free_from [[$block getCoreArea] yMin] $row_east $row_south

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

# The result link's output registers stand beside their pins at the south
# end of the east column, with the logic that feeds them alone, so that
# their wires to the pins stay short and only one bus runs down the column;
# the region takes the rows that they need at the region density
set east_members [region_members $block [dict get $top_regions east] 1]
set east_area 0.0
foreach inst $east_members {
  set master [$inst getMaster]
  set east_area [expr {$east_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set east_density 0.5
set east_height [expr {ceil($east_area / $east_density / ($east_column - $partition_inset_x) / $row_height) * $row_height}]

lassign $middle_region_size middle_width middle_height
set middle_x [expr {round(($width - $middle_width) / 2 * $dbu)}]
set middle_y [expr {round(($height - $top_inset_y - $strip / 2 - $middle_height / 2) * $dbu)}]
set region_box(west)   [list [$core_box xMin] [$core_box yMin] $west_edge [$core_box yMax]]
set region_box(east)   [list $east_edge [$core_box yMin] [$core_box xMax] [expr {[$core_box yMin] + round($east_height * $dbu)}]]
set region_box(middle) [list $middle_x $middle_y [expr {$middle_x + round($middle_width * $dbu)}] [expr {$middle_y + round($middle_height * $dbu)}]]

foreach {name patterns} $top_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$region_box($name)
  $region setRegionType INCLUSIVE
  if {$name eq "east"} {
    set members $east_members
  } else {
    set members [region_members $block $patterns 0]
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts "region $name: [llength $members] instances"
}
puts [format "result link region: %.2f um of the east column" $east_height]

# Each partition's copy of the code masks stands above the partition's code
# pins, in as many rows as it needs at the region density
set copy_density 0.5
foreach partition $partitions {
  set index [lsearch $partitions $partition]
  set pin_x {}
  foreach pin [$channel_master getMTerms] {
    if {[string match code_* [$pin getName]]} {
      set pin_box [[lindex [$pin getMPins] 0] getBBox]
      lappend pin_x [$pin_box xMin] [$pin_box xMax]
    }
  }
  set members [region_members $block [list u_code_copy$index.*] 0]
  set copy_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set copy_area [expr {$copy_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set west [expr {[[$partition getBBox] xMin] + [tcl::mathfunc::min {*}$pin_x]}]
  set east [expr {[[$partition getBBox] xMin] + [tcl::mathfunc::max {*}$pin_x]}]
  set copy_rows [expr {int(ceil($copy_area / $copy_density / (double($east - $west) / $dbu) / $row_height))}]
  set copy_south [expr {[[$partition getBBox] yMax] + round($row_height * $dbu)}]
  set code_east($index) $east
  set region [odb::dbRegion_create $block code$index]
  odb::dbBox_create $region $west $copy_south $east [expr {$copy_south + round($copy_rows * $row_height * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region code%d: %d instances in %d rows over %.2f um" $index [llength $members] $copy_rows [expr {double($east - $west) / $dbu}]]
}

# The sequencer's registers of each partition's FIFO flags stand above the
# flag pins, east of the code copy. A flag leaves the partition about 3.2 ns after its clock pin
# at the slow corner, which leaves no time for the strip's length, while
# the register's own output has a whole cycle to reach the sequencer.
set flag_pins {fifo_ready fifo_idle fifo_error}
set flag_width 40.0
foreach partition $partitions {
  set index [lsearch $partitions $partition]
  set members {}
  foreach name $flag_pins {
    foreach load [[[$partition findITerm $name] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        dict set members [$load getInst] 1
      }
    }
  }
  set members [dict keys $members]
  if {[llength $members] != [llength $flag_pins]} {
    error "partition [$partition getName]: flag registers [lmap inst $members {$inst getName}], expected [llength $flag_pins]"
  }
  set flag_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set flag_area [expr {$flag_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set west [expr {$code_east($index) + $site_dbu}]
  set east [expr {$west + round($flag_width / $site_width) * $site_dbu}]
  set flag_rows [expr {int(ceil($flag_area / $copy_density / $flag_width / $row_height))}]
  set flag_south [expr {[[$partition getBBox] yMax] + round($row_height * $dbu)}]
  set region [odb::dbRegion_create $block flags$index]
  odb::dbBox_create $region $west $flag_south $east [expr {$flag_south + round($flag_rows * $row_height * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region flags%d: %s in %d rows" $index [join [lmap inst $members {$inst getName}] " "] $flag_rows]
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
set x [expr {$width - $top_inset_x - $east_column / 2 - ([llength $result_bits] - 1) * $pin_pitch_result / 2}]
set x [expr {round($x / $site_width) * $site_width}]
place_pin_run $result_bits $pin_layer_vertical $x 0 x $pin_pitch_result

# Clocks, resets, AHB-Lite, interrupt and scan up the west edge, ending at
# its north end. They are spread over the whole edge, or over as much of
# it as leaves beside the partition row no more pins than the west column
# has tracks for.
set track [expr {$row_height / 9}]
set beside_strip [expr {$core_height - $row_height_top}]
set span $core_height
if {[llength $west_bits] > $climbing} {
  set span [expr {min($core_height, $beside_strip / (1.0 - double($climbing) / [llength $west_bits]))}]
}
set pitch [expr {floor($span / [llength $west_bits] / $track) * $track}]
set y [expr {$height - $top_inset_y - [llength $west_bits] * $pitch + $pitch / 2}]
place_pin_run $west_bits $pin_layer_horizontal 0 $y y $pitch
puts [format "west pins: %d at %.2f um from %.2f um" [llength $west_bits] $pitch $y]

# ============================================================================
# Result
# ============================================================================

write_db $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def
