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
report = "build/signoff/acq_channel/report.json"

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

# AHB-Lite signals the specification leaves unused
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata[31]"]
reason = "registers are 32-bit words decoded from haddr[11:2]; every access acts as a single 32-bit transfer, so size, burst, protection and the sequential bit of htrans are not needed; no register has bit 31"

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every transfer completes with an OKAY response"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.loaded", "u_config_cdc.u_receiver.acknowledge", "u_config_cdc.u_sender.request", "u_run_bridge.run_acknowledge", "u_sequencer.run_request", "u_status_cdc.u_receiver.acknowledge", "u_status_cdc.u_sender.request"]
reason = "request and acknowledge levels of the configuration and status handshakes, the configuration-loaded flag, and the run request and its acknowledge, each bit on its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.u_held_bus.q"]
to     = ["u_config_cdc.u_core_bus.q"]
reason = "held configuration copy, captured by the core only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.u_snapshot.q"]
to     = ["u_ahb_regs.drop_flag", "u_ahb_regs.fifo_error_flag", "u_status_cdc.u_status.q"]
reason = "held status snapshot, captured by the fabric only on its synchronized request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "sample_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into its own reset synchronizer"
