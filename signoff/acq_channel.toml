# ============================================================================
# acq_channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/acq_channel.limits.toml"
design  = "designs/acq_channel.json"
patience = 2

# Layout results
[files]
synth = "build/acq_channel/synth/acq_channel.v"
def   = "build/acq_channel/final/acq_channel.def"
gds   = "build/acq_channel/final/acq_channel.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/acq_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_channel_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Partition port budgets: registered at both ends, half a core period each side
[[timing.port]]
name     = "rx_data*"
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.571]
output_ns = [0.0, 3.571]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 20
