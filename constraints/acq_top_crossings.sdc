# ============================================================================
# acq_top_crossings.sdc : top clock-domain crossing and reset bounds
# ============================================================================

# Each crossing lands on a two-flop synchronizer, or on a held bus that a
# synchronized request or acknowledge qualifies. It is bounded by one core
# period from its launch with clock latency left out, so a held bus has
# settled two destination cycles before it is captured. A hold check has no
# meaning between unrelated clocks.
set crossing_bound 6.010

# ============================================================================
# Reset ports
# ============================================================================

set reset_ports [get_ports {core_rst_n sample_rst_n fabric_rst_n}]
set reset_synchronizers [get_pins {u_core_reset_sync.*/RESET_B u_sample_reset_sync.*/RESET_B u_fabric_reset_sync.*/RESET_B}]

# Each reset port clears its synchronizer at once and is released through it
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
# No hold check on the asynchronous reset ports
set_false_path -hold -from $reset_ports -to $reset_synchronizers

# ============================================================================
# core_clk to sample_clk: run request
# ============================================================================

set sample_synchronizers [get_pins u_run_bridge.u_request_sync.meta*/D]

# Run request into the sample bridge's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $sample_synchronizers
# No hold check on the run request synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $sample_synchronizers

# ============================================================================
# sample_clk to core_clk: run acknowledge
# ============================================================================

set run_synchronizers [get_pins u_sequencer.u_acknowledge_sync.meta*/D]

# Run acknowledge into the sequencer's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sample_clk] -to $run_synchronizers
# No hold check on the run acknowledge synchronizer
set_false_path -hold -from [get_clocks sample_clk] -to $run_synchronizers

# ============================================================================
# fabric_clk to core_clk: configuration request, status acknowledge
# ============================================================================

set core_synchronizers [get_pins {u_config_cdc.u_receiver.u_request_sync.meta*/D u_status_cdc.u_sender.u_acknowledge_sync.meta*/D}]

# Configuration request and status acknowledge into core synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_synchronizers
# No hold check on the core synchronizers
set_false_path -hold -from [get_clocks fabric_clk] -to $core_synchronizers

set held_configuration [get_cells u_config_cdc.u_held_bus.q*]

# Held configuration, captured one cycle after the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $held_configuration -to [get_clocks core_clk]
# No hold check on the held configuration
set_false_path -hold -from $held_configuration -to [get_clocks core_clk]

# ============================================================================
# core_clk to fabric_clk: status request, configuration acknowledge
# ============================================================================

set fabric_synchronizers [get_pins {u_status_cdc.u_receiver.u_request_sync.meta*/D u_config_cdc.u_sender.u_acknowledge_sync.meta*/D u_config_cdc.u_loaded_sync.meta*/D}]

# Status request, configuration acknowledge and loaded flag into fabric synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_synchronizers
# No hold check on the fabric synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $fabric_synchronizers

set held_status [get_cells u_status_cdc.u_snapshot.q*]

# Held status snapshot, taken one cycle after the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $held_status -to [get_clocks fabric_clk]
# No hold check on the held status snapshot
set_false_path -hold -from $held_status -to [get_clocks fabric_clk]
