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

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains; the RTL declares the ports and ties scan_out low"

# Activity for power: the workload run's steady windows
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# The kit's extra DRC rules run on one core and take over an hour on this
# die; the partition's runs keep them, and a release leaves them out here
[decks]
extra_rules = false
