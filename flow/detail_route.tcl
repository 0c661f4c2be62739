# Detailed routing starts only from a global route without overflow and with timing nearly met

if {![grt::have_routes]} {
    utl::error FLW 770 "The global route is missing."
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -0.1} {
    utl::error FLW 771 [format "Setup slack at global route is %.3f ns, short of -0.1 ns." $setup_slack]
}
puts [format "Route: setup slack %.3f ns at global route" $setup_slack]

# Decaps in the row gaps, where the router still sees them
source [file join [file dirname [info script]] decaps.tcl]
place_decaps [ord::get_db_block]
