# ============================================================================
# acq_top_func.sdc : top constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 6.010 [get_ports core_clk]
create_clock -name sample_clk -period 8.012 [get_ports sample_clk]
create_clock -name fabric_clk -period 16.666 [get_ports fabric_clk]

# Functional mode: scan shift, clock-gate test enables and reset overrides off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/environment.sdc

# Result link load: the ranging engine across a channel
set_load 0.040 [get_ports -filter "direction == output" result_*]

# ============================================================================
# Port budgets
# ============================================================================

# The layout flow adds port_flat_allowance (flow settings) to every input's
# late budget: flat timing counts the budgets from the mean clock arrival
# over the partitions' registers too, which is later than over the top's
# own. Sign-off and synthesis leave it unset.
set allowance [expr {[info exists ::port_flat_allowance] ? $::port_flat_allowance : 0.0}]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Receiver buses: the receiver abuts
set_input_delay {*}$sample_outside -max [expr {3.2 + $allowance}] [get_ports rx*_data*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rx*_data*]

# Result link to the ranging engine
set_output_delay {*}$core_outside -max 3.6 [get_ports -filter "direction == output" result_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" result_*]
set_input_delay {*}$core_outside -max [expr {3.6 + $allowance}] [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]

# AHB-Lite and interrupt
set_input_delay {*}$fabric_outside -max [expr {7.5 + $allowance}] [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 7.5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# Scan ports hold still in this mode but are timed against their chain's
# clock, so that no endpoint is left open. The longest of them run between
# the east partition and the west edge, about 4.2 mm, and 0.5 ns of the
# core period goes to the outside. Release 1.5's top meets them by
# +0.42 ns (u_channel3 to scan_out[20]) and +0.54 ns (scan_in[14] to
# u_channel2) at the slow corner after its ECO stage.
source constraints/acq_top_scan_ports.sdc
foreach clock {core_clk sample_clk fabric_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.5 + $allowance}] $scan_inputs($clock)
  set_input_delay {*}$outside -min 0.0 $scan_inputs($clock)
  set_output_delay {*}$outside -max 0.5 $scan_outputs($clock)
  set_output_delay {*}$outside -min 0.0 $scan_outputs($clock)
}

source constraints/acq_top_crossings.sdc
