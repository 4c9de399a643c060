# Top level (acq_top): four acq_channel partitions, beam bank, detector,
# AHB-Lite registers and result link.  Limits from the specification.

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic: 18,000 cells as first estimated. This
# setting is a ceiling at twice that estimate, since synthesis settings alone
# move the count by about half; the size check allows 1.5 times it (54,000).
# At BEAMS 8 the first synthesis gave 40,318 cells, which the specification
# takes as the corrected planned size; with four partitions of 10,842 the
# whole block then comes nearest its planned 80,000 cells.
cells = 36000

[limits]
# 3% static drop per rail, shared between the levels: 1.5% here, 1.5% in each partition.
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: core 140 MHz, sample 124.8 MHz, fabric 60 MHz, mutually asynchronous.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "sample_clk"
modes          = ["func"]
period_ns      = 8.012
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.21]

# Scan shift at 25 MHz on every domain.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# Receiver sample buses, on sample_clk: the receiver abuts.
[[timing.port]]
name     = "rx*"
modes    = ["func"]
input_ns = [0.0, 3.2]

# Result link to the ranging engine, on core_clk, across a channel.
# The ready input from the engine crosses the same channel.
[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff   = 40

# AHB-Lite and the interrupt, on fabric_clk.
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 7.5]

# Every port in scan shift mode: tester strobes at a quarter of the 40 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The chip's clock drivers.
[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port.
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

# Sustained rate per antenna, printed by the top bench's workload run as
# 'FIGURE sample_rate_msps <value>': 499.2 Msps with no sample lost.
[[goal]]
figure = "bench_sample_rate_msps"
min    = 499.2

# Outline fixed at RTL freeze: 3:1 with the long edge south, around a row of
# four partitions started at 52% utilization, with the north strip sized for
# the top's cells at BEAMS 8 (about 7.2 to 7.5 mm2 as derived in the
# specification). The bound keeps the outline from growing past that.
[[goal]]
figure = "die_area_um2"
max    = 7600000
