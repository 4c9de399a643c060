# ============================================================================
# acq_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/acq_top.limits.toml"
design  = "design.json"
patience = 4

# Layout results
[files]
synth = "build/acq_top/synth/acq_top.v"
def   = "build/acq_top/final/acq_top.def"
gds   = "build/acq_top/final/acq_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top_shift.sdc"]

# Scan ports in functional mode, where they only reach scan inputs
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "acq_channel"
lef  = "build/acq_channel/views/acq_channel.lef"
gds  = "build/acq_channel/final/acq_channel.gds"
lib  = { slow = "build/acq_channel/views/acq_channel_slow.lib", typical = "build/acq_channel/views/acq_channel_typ.lib", fast = "build/acq_channel/views/acq_channel_fast.lib" }
