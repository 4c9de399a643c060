# ============================================================================
# settings.tcl : layout settings of both levels, by stage
# ============================================================================

# ============================================================================
# Kit
# ============================================================================

# Technology and cell LEF of the flow's platform, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef     $kit_dir/sg13g2_sram/lef/$sram_master.lef

# Liberty by corner; the SRAM's fast view is characterized at -55 C
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set site         CoreSite
set site_width   0.48
set row_height   3.78

# Cells left out by the approved list
set dont_use_file build/lib/dont_use.txt

# ============================================================================
# Floorplan
# ============================================================================

# Partition outline: standard cells and SRAMs over the core, scan flops in
set start_utilization 0.52

# Utilization bands once placed: the partition's cells and SRAMs over its
# core, and the top's own cells over the core less partitions and channels
set utilization_band(acq_channel) {0.50 0.62}
set utilization_band(acq_top)     {0.20 0.60}

# Partition core inset from its die
set partition_inset_x 2.88
set partition_inset_y 3.78

# SRAM stack: three macros flush with the north-west corner of the core,
# pins south, each over a channel for its read and write registers
set sram_orient  R0
set sram_channel 45.36
set sram_halo_x  2.88
set sram_halo_y  3.78

# Top row: columns, channels between partitions and the north strip. The
# east column holds the 137 result pins at the result pin pitch. The strip
# holds the top's own cells (9,950 scan flops, 0.95 mm2 of cells at BEAMS 8)
# at the strip density over the strip, the columns and the south rows;
# half of its tracks are left to the wires that pass through it.
set west_column    100.32
set east_column    141.60
set channel_width  20.16
set channel_limit  25.0
set strip_height   400.00
set top_inset_x    3.84
set top_inset_y    3.78

# Margin in rows below the partitions, free of cells, where the receiver
# buses run straight from their pins to the partitions' pins
set south_rows 2

# Top regions by instance name: the result link in the east column beside
# its pins, the bus registers and reset synchronizers in the west column,
# and the core reset retiming flop at the middle of the strip, nearest to
# all of its loads
set top_regions {
  west   {u_ahb_regs.* u_core_reset_sync.* u_sample_reset_sync.* u_fabric_reset_sync.* u_fabric_reset.*}
  east   {u_result_link.*}
  middle {u_core_reset.*}
}
set middle_region_size {200.0 100.0}

# Outline of the top, long edge south
set top_aspect 3.0

# Strip density when sizing it from the top's own cells
set strip_density 0.45

# ============================================================================
# Pins
# ============================================================================

set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_pitch_partition  1.44
set pin_pitch_result     0.96

# Room between the SRAM stack's halo and the first north pin
set pin_clearance 10.0

# ============================================================================
# Grid
# ============================================================================

# TopMetal1 straps: the partition pitch (partition plus channel) holds a
# whole number of strap pitches, so the pattern runs on across the top
set straps_per_partition 14
set strap_width          3.00
set strap_offset         10.00
set rail_width           0.44

# Metal5 straps over the SRAMs onto their Metal4 supply pins
set sram_strap_width  2.00
set sram_strap_pitch  20.00
set sram_strap_offset 5.00

# ============================================================================
# Scan
# ============================================================================

set chain_limit 1000

# Chains by clock domain, as scan_in and scan_out bits
set chains(acq_channel) {core_clk {0 1 2 3 4} sample_clk {5}}
set chains(acq_top)     {core_clk {24 25 26 27 28 29 30 31} sample_clk {32} fabric_clk {33}}

# Band height of the serpentine order
set chain_band 40.0

# ============================================================================
# Placement
# ============================================================================

set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set place_density(acq_channel) 0.60
set place_density(acq_top)     0.55

# Global-route resources kept for Metal2 pin access and the crowded lower layers
set layer_adjustment {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Inputs bounded by set_max_delay in place of an input delay
set asynchronous_inputs(acq_channel) {}
set asynchronous_inputs(acq_top)     {core_rst_n sample_rst_n fabric_rst_n}
