# Worst setup or hold path of each path class, at one corner

foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_db $::env(PATHS_DB)
set stage $::env(PATHS_STAGE)
set check $::env(PATHS_CHECK)
proc fail {message} {
    puts "FAIL path classes: $message"
    exit 1
}
if {$check ni {setup hold}} {
    fail "check $check is neither setup nor hold"
}

# Clocks and parasitics
# Before the tree the clocks are ideal and the port budgets count from the
# clock edge; after it they count from the built tree's mean arrival.
if {$stage in {place}} {
    read_sdc $::env(PATHS_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $::env(PATHS_SDC)
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Classes
# Each is a start and an end set of pins, cells or ports; an empty side is
# any. A class whose sets match nothing stops the report.
set srams [get_cells -quiet *u_sram]
set taps [get_cells -quiet u_window_*.tap_r*]
set filters [get_cells -quiet u_filter_*]
set steppers [get_cells -quiet u_interpolator.g_stepper*]
set issue [get_cells -quiet {u_interpolator.pair_* u_interpolator.second_pending* u_interpolator.issue_*}]
set gate_enables [get_pins -quiet {clockgate*/GATE *.u_cell/GATE}]
set sram_inputs [get_pins -quiet {*u_sram/A_ADDR* *u_sram/A_DIN* *u_sram/A_MEN *u_sram/A_WEN *u_sram/A_REN
                                   *u_sram/B_ADDR* *u_sram/B_MEN *u_sram/B_REN *u_sram/B_WEN}]
set fill_inputs [get_ports -quiet {fill_*_valid fill_*_data*}]
set fill_outputs [get_ports -quiet fill_*_ready]
set node_inputs [get_ports -quiet {node_valid node_data*}]
set node_outputs [get_ports -quiet node_ready]
set pixel_inputs [get_ports -quiet pix_ready]
set pixel_outputs [get_ports -quiet {pix_valid pix_data* pix_pos*}]
set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]

set classes [list \
    "SRAM read"            [list -from [get_pins -quiet *u_sram/B_CLK] -to $taps] \
    "tap-to-filter hop"    [list -from $taps -to $filters] \
    "lane stepper"         [list -from $steppers -to $steppers] \
    "issue loop and stall" [list -from $issue] \
    "gate enables"         [list -to $gate_enables] \
    "SRAM inputs"          [list -to $sram_inputs] \
    "fill inputs"          [list -from $fill_inputs] \
    "fill outputs"         [list -to $fill_outputs] \
    "node inputs"          [list -from $node_inputs] \
    "node outputs"         [list -to $node_outputs] \
    "pixel inputs"         [list -from $pixel_inputs] \
    "pixel outputs"        [list -to $pixel_outputs] \
    "scan inputs"          [list -from $scan_inputs] \
    "scan outputs"         [list -to $scan_outputs] \
    "all"                  [list] \
]

set delay [expr {$check eq "setup" ? "max" : "min"}]
set report [open $::env(PATHS_REPORT).partial w]
puts $report "# Worst $check slack by path class, $stage, corner $::env(PATHS_CORNER), mode $::env(SIGNOFF_MODE)"
puts $report [format "%-22s %9s  %-60s %s" class slack_ns endpoint startpoint]
foreach {class selection} $classes {
    foreach {key objects} $selection {
        if {![llength $objects]} {
            fail "$class has no objects for $key"
        }
    }
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no timed path in class $class"
    }
    set path [lindex $paths 0]
    puts $report [format "%-22s %9.3f  %-60s %s" $class [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $report
file rename -force $::env(PATHS_REPORT).partial $::env(PATHS_REPORT)
