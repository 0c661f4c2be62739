# Cheju-MC full part: the kit's density rules on the delivered, unfilled GDS
# (make density). Run with --only drc and an output folder of its own. The
# block carries no fill, so the minimum rules fail here until the chip fills.

include = "signoff/cheju_mc.toml"

[decks]
density = true
