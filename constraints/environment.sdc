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
