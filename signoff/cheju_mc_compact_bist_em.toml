# Cheju-MC compact part during a memory self-test: power, static drop and
# supply currents at the fast corner, from the testbench's self-test run at
# 7.142 ns (make PART=compact check-em). Run with --only power,ir and an output
# folder of its own.

include = ["signoff/cheju_mc_compact.limits.toml", "signoff/cheju_mc_compact.supply.toml",
           "signoff/cheju_mc.common.toml"]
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

# The clean run's March C- passes, from the first access to the done
[power]
corner = "fast_1p32V_m40C"
workload = "test=mbist"
from_ns = "mbist_access_start_ns"
to_ns = "mbist_access_end_ns"
