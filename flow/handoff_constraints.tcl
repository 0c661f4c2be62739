# Constraints of one mode as the timer reads them on the final layout

set mode $::env(SIGNOFF_MODE)

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The port budgets come out against the register clock pin nearest to the
# mean arrival of the built tree at the slow corner. The written file then
# needs neither the mode variable nor the sign-off helper that finds that pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set path $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$mode.sdc
write_sdc -no_timestamp $path.raw
set file [open $path.raw]
set text [read $file]
close $file
file delete $path.raw
set file [open $path w]
puts $file "# Cheju-MC constraints of the mode $mode, resolved on the final layout from [file tail $::env(HANDOFF_SDC)],"
puts $file "# which gives the reason for each exception"
puts -nonewline $file $text
close $file
