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

# Via resistance in ohms, as the technology LEF gives it
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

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

# Release 1.2's partition height in rows, kept by release 1.3, whose RTL
# changes add cells on the same outline. The width still follows from the
# die limit as derived. The 52% start sized this outline at release 1.2's
# netlist; a later netlist may start at up to 60%, two points below the
# placed band's top for the cells that the tree and repairs add.
set partition_rows        304
set partition_start_limit 0.60

# Utilization bands once placed: the partition's cells and SRAMs over its
# core, and the top's own cells over the core less partitions and channels
set utilization_band(acq_channel) {0.50 0.62}
set utilization_band(acq_top)     {0.20 0.60}

# Partition core inset from its die
set partition_inset_x 2.88
set partition_inset_y 3.78

# SRAM stack: three macros flush with the north-west corner of the core,
# pins south, each over a channel for its read and write registers. Two
# rows beside each macro stay empty: the global route's cells that take a
# macro's edge have no free upright track, and at the 6.010 ns core period
# the channels' outer rows filled with the filter's logic, whose pins in
# those cells overflowed the raw tracks by 25.
set sram_orient  R0
set sram_channel 45.36
set sram_halo_x  2.88
set sram_halo_y  7.56

# Top row as planned when the partition is shaped: the columns that the
# top's floorplan takes, the channels between partitions and the die limit
# of release 1.2. The partition's outline follows from these, and the north
# strip is what the 3:1 die leaves above the partition row.
set west_column    102.24
set east_column    201.60
set channel_width  20.16
set channel_limit  25.0
set die_limit      6800000
set top_inset_x    3.84
set top_inset_y    3.78

# Margin in rows below the partitions, where the receiver buses run from
# their pins to the partitions' pins; only their port buffers stand there
set south_rows 2

# Top regions by instance name: the result link's output registers, and
# the registers that result_ready reaches, at the south end of the east
# column beside their pins, the bus registers and
# reset synchronizers in the west column, and the core reset retiming flop
# at the middle of the strip, nearest to all of its loads. The east region
# also takes the logic that feeds its registers alone.
set top_regions {
  west   {u_ahb_regs.* u_core_reset_sync.* u_sample_reset_sync.* u_fabric_reset_sync.* u_fabric_reset.*}
  east   {u_result_link.result_valid* u_result_link.result_detect* u_result_link.result_beam*
          u_result_link.result_lead* u_result_link.result_peak* u_result_link.result_window*
          u_result_link.result_antenna* u_result_link.skid_valid* u_result_link.drop_event*}
  middle {u_core_reset.*}
}
set middle_region_size {200.0 100.0}

# Outline of the top, long edge south
set top_aspect 3.0

# Highest density at which the strip and the columns may take the top's own
# cells at the start; the die limit, not this, sets the strip
set strip_density 0.55

# ============================================================================
# Pins
# ============================================================================

set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_pitch_partition  1.44

# Result pins three Metal4 tracks apart, two tracks free between neighbours
set pin_pitch_result     1.44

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

# The chip's TopMetal2 rails that the IR analysis of both levels is fed
# from, in the block's coordinates: horizontal, centred at the offset plus
# whole pitches above the block's south edge, and never drawn by the block
set chip_rail_width       20.00
set chip_rail_pitch       100.00
set chip_rail_offset(VDD) 25.00
set chip_rail_offset(VSS) 75.00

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
set chains(acq_top)     {core_clk {24 25 26 27 28 29 30 31 32 33 34} sample_clk {35} fabric_clk {36}}

# Band height of the serpentine order, and the tile inside which the flops
# of one clock net follow each other
set chain_band 40.0
set chain_tile 200.0

# Scan enable trees, built by location at placement. The aim leaves the
# routed tree far inside the 2.507 ns limit, since extraction has found
# these long nets up to 30% over their placement estimate.
set scan_enable_ports(acq_top)     {scan_en scan_mode}
set scan_enable_ports(acq_channel) {}
set scan_enable_fanout  8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_slew    0.50
set scan_enable_reach   500.0

# ============================================================================
# Placement
# ============================================================================

set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# The partition's logic fills about 38% of the area beside its SRAMs. At
# 0.60 it clumped east of the FIFO and left the south-west empty; at 0.50
# it reached every corner but its longer delay-line and tree wires took
# 61.7 mW on the workload. At 0.58 the FIFO stands by the receiver pins,
# the delay line and filter above it and the outputs by the north pins,
# at 60.6 mW.
set place_density(acq_channel) 0.58
set place_density(acq_top)     0.55

# Global-route resources kept for Metal2 pin access and the crowded lower layers
set layer_adjustment {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Inputs bounded by set_max_delay in place of an input delay
set asynchronous_inputs(acq_channel) {}
set asynchronous_inputs(acq_top)     {core_rst_n sample_rst_n fabric_rst_n}

# ============================================================================
# Spare cells
# ============================================================================

# One spare cluster for a later metal-only ECO: cell, count and what the
# cell is there for. Drive-1 buffers and inverters are not approved.
set spare_cluster {
  sg13g2_inv_2    2  "inverts an enable, a select or a reset"
  sg13g2_inv_4    1  "inverts a net with several loads"
  sg13g2_buf_2    1  "repeats a net or delays a short path"
  sg13g2_buf_8    1  "drives a net that the ECO lengthens or fans out"
  sg13g2_nand2_1  1  "with the inverters, builds any small function"
  sg13g2_nor2_1   1  "with the inverters, builds any small function"
  sg13g2_and2_1   1  "qualifies a signal with an enable"
  sg13g2_or2_1    1  "merges two conditions or requests"
  sg13g2_xor2_1   1  "flips a polarity under control, or adds a parity or compare bit"
  sg13g2_mux2_1   1  "selects between an old and a new source"
  sg13g2_dfrbp_1  1  "adds a state or pipeline bit with reset, both polarities out"
  sg13g2_slgcp_1  1  "gates a clock with a test enable, as the design's gates do"
}

# Every input but the flop's clock is tied low, so the flop stays in reset
# and the clock gate closed, and both hold a known 0 in simulation. The
# kit's fanout limit of 8 applies to a tie net too.
set spare_tie       sg13g2_tielo
set spare_tie_loads 8

# The spare flop's clock pin is on this clock. A flop whose clock pin is
# tied off, or that sits behind a closed clock gate, is an unclocked
# register to the timer, and the constraint checks fail on it even under
# case analysis. A clock gate with all its pins tied raises no such item.
set spare_clock core_clk

# Grid over the rows, and how far a cluster may stand from its grid point
# where the point is free but the cluster does not fit around it
set spare_pitch(acq_channel) 200.0
set spare_pitch(acq_top)     190.0
set spare_reach              50.0
set spare_rows               3

# ============================================================================
# Clock tree
# ============================================================================

# The kit's Liberty limits every net to a fanout of 8, clock nets included,
# so the sink clusters hold 8 pins at most
set clock_fanout      8
set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew    0.15

# Clock gates whose registers spread along the strip get a copy for each
# cluster of at most this span, so that the gated trees no longer run the
# die's length each. The partition's gates stay single: copies there cost
# 1.15 mW of clock power a partition and mended no hold. Clusters are
# halved down to single registers: with the trunk, a gate whose few
# registers stood 2.5 mm apart (the peak tracker's, at both ends of the
# strip) had a gated tree of seven levels, 1.4 ns later than its
# neighbours.
set clock_gate_span(acq_top)     400.0
set clock_gate_span(acq_channel) {}
set clock_gate_least 1

# ============================================================================
# Top clock trunk
# ============================================================================

# The top's core clock runs from its port up the west column to the middle
# of the strip's height, east to the strip's centre, and from there as a
# binary tree along the strip whose leaves are the taps. The tree builder
# works only below the taps. Trunk wires get twice the width and spacing,
# which made a 1 mm segment 0.19 ns against 0.23 ns at the slow corner.
set trunk_buffer         sg13g2_buf_16
set trunk_segment        1200.0
set trunk_levels         3
set trunk_rule           {-width *2 -spacing *2}

# Taps with a twin for the clock gates. Without the twins the top's setup
# after the ECO stage fell from +0.296 to +0.239 ns and its hold cells rose
# from 0.62 to 1.02% of cell area, for 0.3 mW less clock power.
set trunk_gate_taps      1

# Buffer beside each cluster of clock gates on a gate tap
set trunk_gate_feed_buffer sg13g2_buf_8

# Cells of the tree builder's trees below the taps. With sg13g2_buf_16
# among them the trees took 700 of it, and the clock network 14.5 mW at
# the typical corner against 13.0 mW without, for 0.17 ns less insertion.
set trunk_tree_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Registers in a column below the strip get a tap for each band of this
# height, so that the east column's result registers do not load the
# strip's last tap
set trunk_column_band    400.0

# Each partition's clock pin gets a buffer of its own just above the pin
set trunk_partition_buffer sg13g2_buf_16

# SRAM clock pins tapped from the tree ahead of the register leaves: the
# read access gains the lead, and the write data and address hold are met
# with few delay cells
set sram_clock_lead  0.80
set sram_tap_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_pins  {A_CLK B_CLK}

# ============================================================================
# Timing repair
# ============================================================================

# Margins at the slow corner for setup, at both corners for hold. The top's
# extracted setup has come out 0.26 ns under the tree stage's estimate, so
# the tree stage keeps 0.20 ns in hand. The SRAM inputs keep 0.10 ns more
# hold in hand, which hold into the kit's SRAMs has needed to pass at
# sign-off.
set setup_margin      0.20
set hold_margin       0.05
set sram_hold_margin  0.10

# The partitions' inputs and the first flops of the top's own scan chains
# keep a larger hold margin still: flat timing counts the port delays from
# the mean arrival over both levels' flops, and found the receiver and scan
# inputs up to 0.1 ns shorter in hold than the top alone
set partition_clock_pins  {core_clk sample_clk}
set partition_hold_margin 0.15

# Late input budgets of the top are raised by this much in the flow (the
# top's functional constraints). Flat timing counts them from the mean
# clock arrival over both levels' registers, 0.10 ns later at the slow
# corner than over the top's alone, and the partition's view reads a scan
# input up to 0.04 ns early: flat timing of fm-2 found the top's input
# paths 0.10 to 0.15 ns shorter than the top's own timing.
set ::port_flat_allowance 0.15

# Hold margin added after the tree. The top repairs hold there alone, on the
# placement's estimate, which the extraction then finds up to 0.05 ns
# shorter at the fast corner; 0.07 ns more took 2,490 hold cells.
set tree_hold_extra(acq_channel) 0.00
set tree_hold_extra(acq_top)     0.03

# The ECO stage times the extraction as sign-off does. Its setup margin
# covers the top's goal of +0.234 ns. Sign-off has found setup up to
# 0.05 ns better than this stage, but 0.02 ns worse on release 1.3's first
# top (+0.2347 against +0.254 ns, a repeater chain of buf_2 cells at about
# 290 fF each from u_detector to u_result_link), so the margin is 0.30 ns.
# Its hold repair pads every end that
# meets a margin of 0 or more narrowly: at 0.05 ns, 352 failing ends of
# the top took 2,995 cells. Just under 0 it repairs only the ends that
# fail, over the 50 ps of hold uncertainty in the constraints; sign-off has
# found hold 0.013 to 0.03 ns better than this stage's extraction.
set eco_margin(setup) 0.30
set eco_margin(hold,acq_channel) -0.001

# The top pads its ends to 0.035 ns: its own hold and the flat block's,
# whose worst ends lie inside the top, are held to 0.030 ns at sign-off
set eco_margin(hold,acq_top) 0.035

# Buffer that takes the place of a tree-stage hold cell on a setup path
# where the extraction finds hold met without the delay cell: the tree
# stage pads on the placement's estimate, and one delay cell costs about
# 0.6 ns at the slow corner (result_ready into the result link's skid
# register, +0.287 ns at sign-off with one, +0.063 ns of hold to spare at
# the fast corner without it)
set hold_relief_buffer sg13g2_buf_2

# Strong size of each repeater kind on a run across the top that misses the
# ECO stage's setup margin
set run_sizes {
  sg13g2_buf_1 sg13g2_buf_8
  sg13g2_buf_2 sg13g2_buf_8
  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_8
  sg13g2_inv_2 sg13g2_inv_8
  sg13g2_inv_4 sg13g2_inv_8
}

# Buffer that the ECO stage puts in front of load pins whose routed wire
# leaves them over the slew limit
set slew_buffer sg13g2_buf_4

# Capacitance scale of each corner's extraction: the kit's rules are
# nominal only, and sign-off takes max and min RC as these multiples
set extraction_scale {slow 1.12 typ 1.00 fast 0.88}

# Hold buffers stay under this share of the cell area
set hold_share_limit 8.0

# ============================================================================
# Routing
# ============================================================================

set antenna_diode    sg13g2_antennanp
set antenna_margin   10
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global-route resources held back for pin access, in the routes that the
# detailed router follows. The pinches lie at the east ends of the SRAM pin
# channels, where the stack's read and write wires turn towards the logic
# past the partly covered gcells along the stack's edge, so every layer
# keeps little back.
set route_layer_adjustment {Metal2 0.45 Metal3 0.10 Metal4 0.15 Metal5 0.10}

# Hold repair on the global routes. These price the top's clock trunks
# along the strip up to 0.4 ns apart at the fast corner, where the
# extraction finds its registers within 0.14 ns, as the placement estimate
# did, so the top repairs hold after the tree alone.
set route_hold_repair(acq_channel) 1
set route_hold_repair(acq_top)     0

# Design repair on the global routes, with a share of each slew and load
# limit kept in hand. At the top the long enable nets along the strip came
# out of extraction up to 30% over their placement estimate (385 fF on a
# 300 fF limit). The margins are taken off the constraints' limits, which
# are already 90% of the Liberty limits, so the top repairs to 72% of the
# Liberty slew and 63% of its load here.
set route_design_margins(acq_channel) {}
set route_design_margins(acq_top)     {-slew_margin 20 -cap_margin 30}

# Electrical repair with the scan case analysis lifted (read_constraints.tcl,
# repair_design_scan_free). The top's scan enable tree spans the die, and
# its longest branch, repaired with no slew to see, reached 2.54 ns against
# the 2.507 ns limit in shift mode. The top builds its scan enable tree at
# placement with the case lifted, and keeps it lifted in repair. The
# partition's tree meets the limit as it is.
set scan_free_repair(acq_channel) 0
set scan_free_repair(acq_top)     1
