# Timing model of cheju_mc at one corner in one mode, on that corner's SPEF

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set folder $::env(HANDOFF_DIR)

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Wires of this corner
read_spef $folder/cheju_mc_$corner.spef

# Timing model
# The inputs have no driving cell here, so hold at the port registers reads
# worse than at sign-off.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set library $folder/cheju_mc_${mode}_$corner.lib
write_timing_model -library_name cheju_mc_${mode}_$corner -cell_name cheju_mc $library

# The model's area is the sum of its cells, fill included. The chip's
# floorplan needs the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
set file [open $library]
set text [read $file]
close $file
if {[regsub {(\n    area : )[0-9.]+;} $text "\\1$outline;" text] != 1} {
    utl::error FLW 752 "No area in the timing model $library."
}
set file [open $library w]
puts -nonewline $file $text
close $file
