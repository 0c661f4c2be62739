# Cheju-MC sign-off: the implementation's part

include = ["signoff/cheju_mc.limits.toml", "signoff/cheju_mc.supply.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cheju_mc.v"
def = "build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheju_mc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheju_mc.sdc"]

# Ports that the specification budgets only in scan shift. In operation we hold
# the scan ports to half a core period, and the clocks, resets and test
# controls keep the drivers of every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched after the first global placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from the pins, past their synchronizers"

# Settings hand-over
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_ring.transfer_request", "u_settings_core.transfer_acknowledge"]
reason = "request and acknowledge toggles of the settings hand-over, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_ring.transfer_data"]
reason = "the transfer register holds still from its request toggle until the acknowledge returns, and the core loads it on the synchronized request"

# Workload and idle window for power
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
