# ============================================================================
# environment.sdc : uncertainty, variation, port drivers and loads
# ============================================================================

# Uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports *_clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Port loads
set_load 0.020 [all_outputs]

# ============================================================================
# Electrical limits
# ============================================================================

# Slew and load are held to 90% of the Liberty limits, so that every stage
# repairs to them and a routed layout keeps a tenth of each limit in hand
# for extraction and later ECOs.
set limit_share 0.9

# Every pin of the kit's cells has a max_transition of 2.5074 ns. The share
# is set on the design, clock nets included, because OpenSTA holds the clock
# network to a -data_path limit as well; the trees stay far below it. The
# SRAM inputs keep their own, tighter Liberty limit (0.5952 ns at the slow
# corner) without the share, since no slew limit can be set on pins.
set_max_transition [expr {$limit_share * 2.5074}] [current_design]

# Liberty max_capacitance of each cell's outputs in pF, first match counts.
# The timer has no property for it, so the kit's figures stand here. The
# partition's view gives 0.6 on its outputs but a few that a large buffer
# drives (2.4), and the smaller one holds for all of them.
set output_limits {
  sg13g2_nor2_2                    0.3
  sg13g2_*_1                       0.3
  sg13g2_*_2                       0.6
  sg13g2_*_4                       1.2
  sg13g2_*_8                       2.4
  sg13g2_*_16                      4.8
  RM_IHPSG13_2P_256x32_c2_bm_bist  0.064
  acq_channel                      0.6
}

# The share is set on each cell in use and on its output pins: OpenSTA
# reads a cell's limit and passes over a pin's, and the layout flow's timer
# reads a pin's and takes a cell's for the whole design. The design's own
# limit, set last, is the largest share, so each pin keeps its own.
set cells_by_master [dict create]
foreach cell [get_cells *] {
  dict lappend cells_by_master [get_property $cell ref_name] $cell
}
dict for {master cells} $cells_by_master {
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  foreach {pattern limit} $output_limits {
    if {[llength $outputs] && [string match $pattern $master]} {
      set_max_capacitance [expr {$limit_share * $limit}] [get_property [lindex $cells 0] cell]
      set_max_capacitance [expr {$limit_share * $limit}] $outputs
      break
    }
  }
}
set_max_capacitance [expr {$limit_share * 4.8}] [current_design]
