# Cheju-MC sign-off at the 166.7 MHz grade

include = ["signoff/cheju_mc.limits.toml", "signoff/cheju_mc.supply.toml", "signoff/cheju_mc.common.toml",
           "signoff/cheju_mc.workload.toml"]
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
# the scan ports to half a core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The 166.7 MHz grade of release 2.0
[[goal]]
figure = "period_ns"
max = 6.0

# Release 1.3's 70.28 mW at 7.142 ns is 83.7 mW at 6.0 ns for the same energy
# per workload, and 5% over that allows for the sizing and clock buffers of
# the faster clock.
[[goal]]
figure = "power_mw"
max = 88.0

# Release 4.0 is a new layout inside release 3.0's pins, pin order and
# outline, which the chip has placed, with the three self-test pins added on
# the south edge. make release-3.0 rebuilds release 3.0's final DEF from its
# commit.
[frozen]
start = "build/release-3.0/build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
except = ["mbist_start", "mbist_done", "mbist_fail"]
reason = "a new layout of the block that keeps the pins, their order and the outline of release 3.0, which the chip has placed; the self-test pins of release 4.0 are new and take free tracks on the south edge"

