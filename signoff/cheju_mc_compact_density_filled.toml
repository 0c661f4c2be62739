# Cheju-MC compact part: the kit's density rules on a filled copy of the GDS
# (make PART=compact density-filled). The copy is the delivered GDS with the
# fill of scripts/fill_copy.py in its top cell, held to the same database. Run
# with --only drc and an output folder of its own.

include = ["signoff/cheju_mc_compact.limits.toml", "signoff/cheju_mc.common.toml"]
design = "design_compact.json"

[files]
synth = "build/compact/flow/synth/cheju_mc.v"
def = "build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def"
gds = "build/compact/density/cheju_mc_filled.gds"

[decks]
density = true
