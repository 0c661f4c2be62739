# Parasitics and timing model of cheju_mc at one corner

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Extraction
# The kit's rules hold one model, so every corner gets the same wires. They
# are timed after a round trip through SPEF, as in the ECO step.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/cheju_mc_$corner.spef
read_spef $folder/cheju_mc_$corner.spef

# Timing model
# The inputs have no driving cell here, so hold at the port registers reads
# about 0.1 ns worse than at sign-off.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name cheju_mc_$corner -cell_name cheju_mc $folder/cheju_mc_$corner.lib
