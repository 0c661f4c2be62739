# Slack of the endpoints that the fix changes and of the nets that it routed,
# at one corner, on the layout's own extraction scaled to that corner

foreach library $::env(TIMING_LIBERTY) {
    read_liberty $library
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(TIMING_DEF)

# The wires come before the constraints, because the port budgets count from
# the mean clock arrival, as the sign-off reads them.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return -
    }
    return [format %.3f $value]
}

set corner $::env(TIMING_CORNER)
set report [open $::env(TIMING_REPORT).partial w]
puts $report "# Corner $corner, mode $::env(SIGNOFF_MODE), layout $::env(TIMING_DEF)"
puts $report [format "worst: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Endpoints that the fix changes: node_ready's D input, the pending copy and
# its acknowledge
set endpoints [get_pins -quiet {u_node_fifo.node_ready$_DFF_PP0_/D u_settings_core.pending_settings*/D u_settings_core.transfer_acknowledge*/D}]
if {[llength $endpoints] != 41} {
    puts "FAIL fix timing: [llength $endpoints] changed endpoints found, not 41"
    exit 1
}
puts $report ""
puts $report [format "%-52s %10s %10s" endpoint setup_ns hold_ns]
foreach pin [lsort -dictionary [lmap pin $endpoints { get_full_name $pin }]] {
    set object [get_pins $pin]
    puts $report [format "%-52s %10s %10s" $pin [slack_text [get_property $object slack_max]] \
        [slack_text [get_property $object slack_min]]]
}

# Nets that the fix routed, from the fix session's list
if {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne ""} {
    set nets {}
    set group ""
    set file [open $::env(TIMING_NETS)]
    foreach line [split [read $file] \n] {
        if {[string match "# *" $line]} {
            set group [lindex $line 1]
        } elseif {$line ne "" && $group eq "routed"} {
            lappend nets $line
        }
    }
    close $file
    if {![llength $nets]} {
        puts "FAIL fix timing: no routed net listed in $::env(TIMING_NETS)"
        exit 1
    }
    puts $report ""
    puts $report [format "%-40s %10s %10s  %s" net setup_ns hold_ns "setup endpoint"]
    foreach name $nets {
        set net [get_nets -quiet [string map {\\ ""} $name]]
        if {$net eq ""} {
            puts "FAIL fix timing: no net $name"
            exit 1
        }
        if {[string match spare_c*_tie_*_lo $name]} {
            puts $report [format "%-40s %10s %10s  %s" $name - - "tie net, constant"]
            continue
        }
        if {[string match clknet_* $name]} {
            set arrivals [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
                format %.3f [get_property $pin arrival_max_rise]
            }]
            puts $report [format "%-40s %10s %10s  %s" $name - - \
                "clock net, sinks reached at [tcl::mathfunc::min {*}$arrivals] to [tcl::mathfunc::max {*}$arrivals] ns"]
            continue
        }
        set setup_path [lindex [find_timing_paths -through $net -path_delay max] 0]
        set hold_path [lindex [find_timing_paths -through $net -path_delay min] 0]
        if {$setup_path eq ""} {
            # Scan enable and the like are constant in this mode. A net of the
            # fix's own must be timed.
            if {[string match handover_* $name]} {
                puts "FAIL fix timing: no timed path through $name"
                exit 1
            }
            puts $report [format "%-40s %10s %10s  %s" $name - - "no timed path in this mode"]
            continue
        }
        set hold -
        if {$hold_path ne ""} {
            set hold [slack_text [get_property $hold_path slack]]
        }
        puts $report [format "%-40s %10s %10s  %s" [get_full_name $net] [slack_text [get_property $setup_path slack]] \
            $hold [get_full_name [get_property $setup_path endpoint]]]
    }
}
close $report
file rename -force $::env(TIMING_REPORT).partial $::env(TIMING_REPORT)
puts "fix timing $corner: [lindex [split [exec head -2 $::env(TIMING_REPORT)] \n] 1]"
