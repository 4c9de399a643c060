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

# Clock-domain crossings of the sample FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.write_error"]
reason = "Gray pointers and the sticky write error, each bit on its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_fifo.memory"]
to     = ["u_delay_line.beat"]
reason = "FIFO words are read only on the top's common read strobe, which the sequencer issues only while every fifo_ready is 1; fifo_ready is the registered level from the synchronized Gray write pointer, so a word is read only after the pointer that covers it has passed its synchronizer"
