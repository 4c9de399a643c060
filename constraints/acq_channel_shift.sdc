# ============================================================================
# acq_channel_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name sample_clk -period $shift_period [get_ports sample_clk]

# Shift mode: chains shifting, clock gates open, resets held off
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/environment.sdc

# ============================================================================
# Port budgets
# ============================================================================

# The top gives its scan ports 10 ns and has at most 4.4 mm of wire to a
# partition pin (3 ns), so half the shift period goes to the outside on
# every port.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set shift_half     [expr {$shift_period / 2}]

# Sample-domain ports
set sample_inputs [get_ports {rx_data* sample_rst_n sample_run scan_in[5]}]
set_input_delay {*}$sample_outside -max $shift_half $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs
set_output_delay {*}$sample_outside -max $shift_half [get_ports {scan_out[5]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[5]}]

# Core-domain ports
set core_inputs [get_ports {core_rst_n read_strobe read_group* acc_* fifo_flush code_pos* code_neg* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max $shift_half $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {fifo_ready fifo_idle fifo_error stream_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max $shift_half $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

source constraints/acq_channel_crossings.sdc
