# Channel partition (acq_channel), hardened once and placed four times in acq_top.
# Limits from the specification; the partition's own port budgets follow the
# top's timing and are kept in the project's configuration, not here.

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 16,000 cells. This setting is a ceiling at twice the estimate,
# since synthesis settings alone move the count by about half; the size
# check allows 1.5 times it. How near the count comes to the estimate is
# recorded by the project's own runs.
cells = 32000

[limits]
# 3% static drop per rail, shared between the levels: 1.5% here, 1.5% at the top.
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: core 140 MHz, sample 124.8 MHz, mutually asynchronous.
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

# Scan shift at 25 MHz on every domain.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# Outline fixed at RTL freeze: the core at 52% starting utilization (standard
# cells with scan flops, plus the three SRAMs), about 1.18 mm2 of core and
# 1.20 mm2 of die. The bound allows the rounding to rows and strap pitches.
[[goal]]
figure = "die_area_um2"
max    = 1210000
