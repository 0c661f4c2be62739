# Cheju-MC sign-off at the specification's 140 MHz core clock, on the same
# netlist, DEF and GDS as signoff/cheju_mc.toml

include = ["signoff/cheju_mc_140.limits.toml", "signoff/cheju_mc.supply.toml", "signoff/cheju_mc.common.toml",
           "signoff/cheju_mc.workload.toml"]
# The bench, the power run and the sdc check take the core clock from the
# design file, which gives 7.142 ns.
design = "design_140.json"

[files]
synth = "build/flow/synth/cheju_mc.v"
def = "build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheju_mc_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheju_mc_140.sdc"]

# Ports that the specification budgets only in scan shift. In operation we hold
# the scan ports to half a core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_2"
load_ff = 10

# The specification's clock
[[goal]]
figure = "period_ns"
max = 7.142

# 88 mW at 6.0 ns is 74 mW at 7.142 ns for the same energy per cycle.
[[goal]]
figure = "power_mw"
max = 74.0

# Release 4.0 is a new layout inside release 3.0's pins, pin order and
# outline, which the chip has placed, with the three self-test pins added on
# the south edge. make release-3.0 rebuilds release 3.0's final DEF from its
# commit.
[frozen]
start = "build/release-3.0/build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
except = ["mbist_start", "mbist_done", "mbist_fail"]
reason = "a new layout of the block that keeps the pins, their order and the outline of release 3.0, which the chip has placed; the self-test pins of release 4.0 are new and take free tracks on the south edge"

