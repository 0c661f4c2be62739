# Cheju-MC compact part: the kit's density rules on a second filled copy of
# the GDS (make PART=compact density-filled-flow): the kit-filled copy of
# scripts/fill_copy.py with its Metal1 to TopMetal1 fill replaced by the
# flow's density fill under flow/density_fill.json (scripts/fill_flow.py). Run
# with --only drc and an output folder of its own.

include = ["signoff/cheju_mc_compact.limits.toml", "signoff/cheju_mc.common.toml"]
design = "design_compact.json"

[files]
synth = "build/compact/flow/synth/cheju_mc.v"
def = "build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/compact/density/cheju_mc_filled_flow.gds"

[decks]
density = true
