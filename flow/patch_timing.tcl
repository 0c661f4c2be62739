# Slack of the paths through the nets of the metal-only patch, at one corner

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATCH_SPEF)

# Every net that the patch routed, from the routing session's list
set nets {}
set file [open $::env(PATCH_NETS)]
set group ""
foreach line [split [read $file] \n] {
    if {[string match "# *" $line]} {
        set group [lindex $line 1]
    } elseif {$line ne "" && $group eq "routed"} {
        lappend nets $line
    }
}
close $file
if {![llength $nets]} {
    utl::error FLW 807 "Patch timing: no routed net listed in $::env(PATCH_NETS)."
}

set corner $::env(HANDOFF_CORNER)
set report [open $::env(PATCH_REPORT).partial w]
puts $report "# Worst slack through each net of the patch, corner $corner, mode $::env(SIGNOFF_MODE)"
puts $report "# Hold '-': every path through the net crosses from clk_ring to clk_core, where hold is not timed."
puts $report [format "%-40s %10s %10s  %s" net setup_ns hold_ns "setup endpoint"]
set worst_setup 1e9
set worst_hold 1e9
foreach name $nets {
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} {
        utl::error FLW 808 "Patch timing: no net $name."
    }
    if {[string match spare_c*_tie_*_lo $name]} {
        puts $report [format "%-40s %10s %10s  %s" $name - - "tie net, constant"]
        continue
    }
    set setup_path [lindex [find_timing_paths -through $net -path_delay max] 0]
    set hold_path [lindex [find_timing_paths -through $net -path_delay min] 0]
    if {$setup_path eq ""} {
        utl::error FLW 809 "Patch timing: no timed path through $name."
    }
    set setup [get_property $setup_path slack]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set hold -
    if {$hold_path ne ""} {
        set hold [format %.3f [get_property $hold_path slack]]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    puts $report [format "%-40s %10.3f %10s  %s" [get_full_name $net] $setup $hold \
        [get_full_name [get_property $setup_path endpoint]]]
}
puts $report [format "worst: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
puts $report ""
report_checks -through [get_nets size_check_enable_n] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $::env(PATCH_REPORT).path
close $report
file rename -force $::env(PATCH_REPORT).partial $::env(PATCH_REPORT)
puts [format "Patch timing at %s: setup %.3f ns, hold %.3f ns" $corner $worst_setup $worst_hold]
