# ============================================================================
# acq_channel_crossings.sdc : partition clock-domain crossing bounds
# ============================================================================

# Each crossing lands on a two-flop synchronizer, or on FIFO words that a
# synchronized pointer qualifies. It is bounded by one core period from its
# launch with clock latency left out, so the bits of a Gray pointer never
# differ by more than one step, and a word has settled before its pointer
# is seen. A hold check has no meaning between the two clocks.
set crossing_bound 6.010

# ============================================================================
# FIFO write side to read side (sample_clk to core_clk)
# ============================================================================

set write_synchronizers [get_pins {u_fifo.g_write_gray_sync*.u_sync.meta*/D u_fifo.u_error_sync.meta*/D}]

# Gray write pointer and sticky write error into the read side's synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sample_clk] -to $write_synchronizers
# No hold check on the write pointer and error synchronizers
set_false_path -hold -from [get_clocks sample_clk] -to $write_synchronizers

set fifo_words [get_cells u_fifo.memory*]

# FIFO words, read only once the synchronized write pointer has passed them
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# No hold check on the FIFO words
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# ============================================================================
# FIFO read side to write side (core_clk to sample_clk)
# ============================================================================

set read_synchronizers [get_pins u_fifo.g_read_gray_sync*.u_sync.meta*/D]

# Gray read pointer into the write side's synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_synchronizers
# No hold check on the read pointer synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $read_synchronizers
