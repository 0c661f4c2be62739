# Cheju-MC compact part: the same RTL in a smaller outline, laid out and
# signed off at the specification's 140 MHz core clock

include = ["signoff/cheju_mc_compact.limits.toml", "signoff/cheju_mc_compact.supply.toml",
           "signoff/cheju_mc.common.toml",
           "signoff/cheju_mc.workload.toml"]
design = "design_compact.json"

[files]
synth = "build/compact/flow/synth/cheju_mc.v"
def = "build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.gds"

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

# 85% of release 3.0's die of 2,523,697 um2
[[goal]]
figure = "die_area_um2"
max = 2145000

# The SRAMs' 33.49 mW leave 37.5 mW for the cells (doc/plan.rst, Compact part).
[[goal]]
figure = "power_mw"
max = 71.0

# Release 4.0's compact part keeps release 3.1's pins, pin order and outline,
# with the three self-test pins added on the south edge. make release-3.1
# rebuilds release 3.1's final DEF from its commit.
[frozen]
start = "build/release-3.1/build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
except = ["mbist_start", "mbist_done", "mbist_fail"]
reason = "a new layout of the compact part that keeps the pins, their order and the outline of release 3.1; the self-test pins of release 4.0 are new and take free tracks on the south edge"
