# ============================================================================
# acq_top_scan_ports.sdc : scan ports grouped by the clock of their chain
# ============================================================================

# Each partition takes six bits: five core chains and one sample chain.
# The top's own chains follow: eleven core, one sample, one fabric.
set scan_bits(core_clk)   {}
set scan_bits(sample_clk) {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend scan_bits([expr {$bit % 6 == 5 ? "sample_clk" : "core_clk"}]) $bit
}
lappend scan_bits(core_clk) 24 25 26 27 28 29 30 31 32 33 34
lappend scan_bits(sample_clk) 35
set scan_bits(fabric_clk) {36}

foreach clock {core_clk sample_clk fabric_clk} {
  set scan_inputs($clock)  [get_ports [lmap bit $scan_bits($clock) {string cat "scan_in\[" $bit "\]"}]]
  set scan_outputs($clock) [get_ports [lmap bit $scan_bits($clock) {string cat "scan_out\[" $bit "\]"}]]
}
