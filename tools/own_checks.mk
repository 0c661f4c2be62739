# Simulator command of the four-state reset check in scripts/checks.mk:
# file list, top and seed
four_state_simulation = poppy sim -f $(1) --top $(2) --seed $(3)
