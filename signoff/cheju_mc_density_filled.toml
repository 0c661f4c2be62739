# Cheju-MC full part: the kit's density rules on a filled copy of the GDS
# (make density-filled). The copy is the delivered GDS with the fill of
# scripts/fill_copy.py in its top cell, held to the same database. Run with
# --only drc and an output folder of its own.

include = ["signoff/cheju_mc.limits.toml", "signoff/cheju_mc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cheju_mc.v"
def = "build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/density/cheju_mc_filled.gds"

[decks]
density = true
