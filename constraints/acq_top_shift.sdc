# ============================================================================
# acq_top_shift.sdc : top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

# Shift mode: chains shifting, clock gates open, resets held off
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/environment.sdc

# Result link load: the ranging engine across a channel
set_load 0.040 [get_ports -filter "direction == output" result_*]

# ============================================================================
# Port budgets
# ============================================================================

# The tester strobes every port at a quarter of the shift period, against
# the clock of the interface or of the port's chain
source /opt/signoff/sdc.tcl
source constraints/acq_top_scan_ports.sdc
set tester_inputs(sample_clk) [concat [get_ports rx*_data*] $scan_inputs(sample_clk)]
set tester_inputs(core_clk)   [concat [get_ports result_ready] $scan_inputs(core_clk)]
set tester_inputs(fabric_clk) [concat [get_ports -filter "direction == input" ahb_*] $scan_inputs(fabric_clk)]
set tester_outputs(sample_clk) $scan_outputs(sample_clk)
set tester_outputs(core_clk)   [concat [get_ports -filter "direction == output" result_*] $scan_outputs(core_clk)]
set tester_outputs(fabric_clk) [concat [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}] $scan_outputs(fabric_clk)]

foreach clock {core_clk sample_clk fabric_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 10.0 $tester_inputs($clock)
  set_input_delay {*}$outside -min 0.0 $tester_inputs($clock)
  set_output_delay {*}$outside -max 10.0 $tester_outputs($clock)
  set_output_delay {*}$outside -min 0.0 $tester_outputs($clock)
}

source constraints/acq_top_crossings.sdc
