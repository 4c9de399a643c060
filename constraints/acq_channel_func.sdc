# ============================================================================
# acq_channel_func.sdc : partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period   6.010
set sample_period 8.012

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]

# Functional mode: scan shift, clock-gate test enables and reset overrides off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/environment.sdc

# ============================================================================
# Port budgets
# ============================================================================

# Every port but rx_data is registered at both ends, in the top's north strip
# and beside the partition's pin. The top's share of such a path is its
# flop's clock-to-output (0.45 ns at the slow corner) and at most 1.6 mm of
# buffered wire between the strip and the partition's north edge (1.2 ns).
# Half a period goes to the outside, which leaves the top 1.1 ns of margin
# on core_clk at 6.010 ns and the partition half a period less uncertainty
# for its pin-to-register wire. The top times its side through the
# partition's views and flat, where the wire to the far partition is longer.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set core_half      [expr {$core_period / 2}]
set sample_half    [expr {$sample_period / 2}]

# Receiver beat: the top's 3.2 ns, and 0.3 ns for the 11 um of wire from
# the top's pin, which has no buffer of its own, to this pin
set_input_delay {*}$sample_outside -max 3.5 [get_ports rx_data*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rx_data*]

# Sample-domain controls
set sample_inputs [get_ports {sample_rst_n sample_run scan_in[5]}]
set_input_delay {*}$sample_outside -max $sample_half $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs
set_output_delay {*}$sample_outside -max $sample_half [get_ports {scan_out[5]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[5]}]

# Sequencer controls and code
set core_inputs [get_ports {core_rst_n read_strobe read_group* acc_* fifo_flush code_pos* code_neg* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

# FIFO status and accumulator stream
set core_outputs [get_ports {fifo_ready fifo_idle fifo_error stream_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

source constraints/acq_channel_crossings.sdc
