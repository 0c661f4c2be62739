# Stage delays and setup slack of the final layout on one set of parasitics

proc fail {message} {
    puts "FAIL rc compare: $message"
    exit 1
}

foreach name {RC_LIBERTY RC_LEF RC_DEF RC_SDC RC_SPEF RC_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef $::env(RC_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
    fail "no SPEF at $spef"
}

foreach library $::env(RC_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(RC_LEF) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# Parasitics
# They are read ahead of the constraints, because the port budgets count
# from the mean clock arrival, which the wires move. Couplings are grounded
# at their full value, as both the ECO session and the sign-off time them.
if {[catch {read_spef $spef} message]} {
    fail "SPEF $spef unreadable: $message"
}
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# Every routed net must have parasitics. Unrouted ones (the spare cells'
# open outputs) have none in any extraction.
set unannotated $::env(RC_REPORT).unannotated
report_parasitic_annotation -report_unannotated > $unannotated
set block [ord::get_db_block]
set missing {}
set file [open $unannotated]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        set db_net [$block findNet [get_full_name $net]]
    } else {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} continue
        set db_net [$term getNet]
    }
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        lappend missing [$db_net getName]
    }
}
close $file
if {[llength $missing]} {
    fail "[llength $missing] routed nets have no parasitics in $spef (first: [lindex $missing 0])"
}

# Stages
# A stage is the driving cell's worst arc into its output plus the wire on to
# one load, for a rising and a falling output, without the OCV derate. Nets
# driven from a port count the wire alone.
set stages [open $::env(RC_REPORT).stages.tsv.partial w]
puts $stages [join {net driver load arc_rise arc_fall wire_rise wire_fall stage} \t]
set count 0
foreach net [get_nets *] {
    # Supply nets give NULL in place of an empty list.
    set pins [lsearch -all -inline -not -exact [get_pins -quiet -of_objects $net] NULL]
    set ports [lsearch -all -inline -not -exact [get_ports -quiet -of_objects $net] NULL]
    set drivers {}
    set loads {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        } else {
            lappend loads $port
        }
    }
    foreach driver $drivers {
        set arc_rise 0.0
        set arc_fall 0.0
        foreach edge [get_timing_edges -to $driver] {
            set arc_rise [expr {max($arc_rise, [get_property $edge delay_max_rise])}]
            set arc_fall [expr {max($arc_fall, [get_property $edge delay_max_fall])}]
        }
        foreach load $loads {
            set edges [get_timing_edges -from $driver -to $load]
            if {![llength $edges]} continue
            set edge [lindex $edges 0]
            set wire_rise [get_property $edge delay_max_rise]
            set wire_fall [get_property $edge delay_max_fall]
            set stage [expr {max($arc_rise + $wire_rise, $arc_fall + $wire_fall)}]
            puts $stages [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f" [get_full_name $net] \
                [get_full_name $driver] [get_full_name $load] $arc_rise $arc_fall $wire_rise $wire_fall $stage]
            incr count
        }
    }
}
close $stages
if {$count == 0} {
    fail "no stage was timed"
}
file rename -force $::env(RC_REPORT).stages.tsv.partial $::env(RC_REPORT).stages.tsv

# Setup slack of every endpoint
set endpoints [open $::env(RC_REPORT).endpoints.tsv.partial w]
puts $endpoints [join {endpoint startpoint slack arrival required} \t]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed path"
}
foreach path $paths {
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $endpoints [format "%s\t%s\t%.6f\t%.6f\t%.6f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $slack $arrival [expr {$arrival + $slack}]]
}
close $endpoints
file rename -force $::env(RC_REPORT).endpoints.tsv.partial $::env(RC_REPORT).endpoints.tsv

puts [format "rc compare: %s, %d stages, %d endpoints, worst setup %.4f ns" $spef $count [llength $paths] \
    [get_property [lindex $paths 0] slack]]
