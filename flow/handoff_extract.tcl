# Nominal extraction of cheju_mc, from which each corner's SPEF is scaled

read_db $::env(HANDOFF_DB)

# The kit's rules hold one model, at nominal capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
