# Cheju-MC full part: supply currents for the current-density check
# (make check-em). The sign-off configuration at 6.0 ns, with the power
# corner set to the corner that draws the most, the fast one at 1.32 V.
# Run with --only power,ir and an output folder of its own.

include = "signoff/cheju_mc.toml"

[power]
corner = "fast_1p32V_m40C"
