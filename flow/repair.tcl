# Timing repair against the built tree at both corners

source [file join [file dirname [info script]] clock_skew.tcl]

# Output port buffers
# The last register of each chain reaches its scan output straight from the
# flop, because the chains were stitched after the ports got their buffers.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_buffer_net
            puts "Ports: buffer put on [$bterm getName]"
        }
    }
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper

source [file join [file dirname [info script]] input_diodes.tcl]
set diodes [place_input_diodes $block]
detailed_placement
foreach diode $diodes {
    $diode setPlacementStatus FIRM
}
check_placement -verbose

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
