# Cheju-MC compact part: supply currents for the current-density check
# (make PART=compact check-em). The compact part's sign-off configuration at
# 7.142 ns, with the power corner set to the corner that draws the most, the
# fast one at 1.32 V. Run with --only power,ir and an output folder of its own.

include = "signoff/cheju_mc_compact.toml"

[power]
corner = "fast_1p32V_m40C"
