# Hand-off netlists, scan list, parasitics and mode constraints of cheju_mc, read back

set folder $::env(HANDOFF_DIR)

proc fail {message} {
    puts "FAIL handoff netlist: $message"
    exit 1
}

# Instances by master, and the masters of unconnected instances
proc instances {path} {
    if {[catch {open $path} file]} {
        fail "no netlist $path"
    }
    set counts {}
    set unconnected {}
    while {[gets $file line] >= 0} {
        if {[regexp {^ (\S+) (\S+)\s+\((\);)?} $line all master name empty]} {
            dict incr counts $master
            if {$empty ne ""} {
                dict set unconnected $master 1
            }
        }
    }
    close $file
    return [list $counts [dict keys $unconnected]]
}

# Netlists with and without fill
lassign [instances $folder/cheju_mc.v] with_fill physical
lassign [instances $folder/cheju_mc_nofill.v] without_fill
if {![llength $physical]} {
    fail "cheju_mc.v holds no fill cells"
}
set fill 0
foreach master $physical {
    incr fill [dict get $with_fill $master]
    if {[dict exists $without_fill $master]} {
        fail "cheju_mc_nofill.v holds fill cells, [dict get $without_fill $master] of $master"
    }
    dict unset with_fill $master
}
if {[lsort -stride 2 $with_fill] ne [lsort -stride 2 $without_fill]} {
    fail "cheju_mc.v and cheju_mc_nofill.v differ in more than the fill cells"
}
set cells [tcl::mathop::+ {*}[dict values $without_fill]]

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $folder/cheju_mc_nofill.v
if {[catch {link_design cheju_mc} error]} {
    fail "cheju_mc_nofill.v does not link: $error"
}

# Ports against the abstract's pins
set file [open $folder/cheju_mc.lef]
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} [read $file]] {
    if {$name ni {VDD VSS}} {
        lappend lef_pins $name
    }
}
close $file
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$ports ne [lsort $lef_pins]} {
    fail "the ports of cheju_mc_nofill.v differ from the LEF's pins"
}

# Spare cells: an unused one with each input on a tie and each output open, a
# used one with every pin on the net that the table gives
# The reader gives an unconnected pin a net of its own, so a net with one
# pin and no port counts as open.
proc is_open {net} {
    expr {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1
                         && [llength [get_ports -quiet -of_objects $net]] == 0)}
}

if {[catch {open $folder/cheju_mc_spares.txt} file]} {
    fail "no spare table $folder/cheju_mc_spares.txt"
}
set spares {}
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 7} {
        fail "spare table line '$line' is not name, cell, place, orientation, function and pins"
    }
    dict set spares [lindex $words 0] [list [lindex $words 1] [lindex $words 5] \
        [lmap pin [lrange $words 6 end] { string map {\\ ""} $pin }]]
}
close $file
if {![dict size $spares]} {
    fail "the spare table lists no spare"
}
foreach instance [get_cells -quiet spare_*] {
    if {![dict exists $spares [get_full_name $instance]]} {
        fail "spare [get_full_name $instance] is not in the spare table"
    }
}
set used 0
dict for {name entry} $spares {
    lassign $entry cell function pins
    set instance [get_cells -quiet $name]
    if {$instance eq ""} {
        fail "spare $name of the table is not in cheju_mc_nofill.v"
    }
    if {[get_property $instance ref_name] ne $cell} {
        fail "spare $name is a [get_property $instance ref_name], the table gives $cell"
    }
    if {$function ne "-"} {
        incr used
        # A flop's state (IQ, IQN) is an internal pin of its model, not a wire
        foreach pin [get_pins -of_objects $instance -filter "direction != internal"] {
            set pin_name [get_property $pin lib_pin_name]
            set net [get_nets -quiet -of_objects $pin]
            if {[get_property $pin direction] eq "input" && [is_open $net]} {
                fail "used spare $name input $pin_name floats"
            }
            set net_name [expr {[is_open $net] ? "open" : [get_full_name $net]}]
            if {"$pin_name=$net_name" ni $pins} {
                fail "used spare $name pin $pin_name is on $net_name, not as the spare table gives"
            }
        }
        continue
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {[is_open $net]} {
            fail "spare $name input $pin_name floats"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1
            || ![string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            fail "spare $name input $pin_name is on [get_full_name $net], which no tie cell drives"
        }
        if {"$pin_name=[get_full_name $net]" ni $pins} {
            fail "spare $name input $pin_name is on [get_full_name $net], not as the spare table gives"
        }
    }
    if {[string match sg13g2_tie* $cell]} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {![is_open [get_nets -quiet -of_objects $pin]]} {
            fail "spare $name output [get_property $pin lib_pin_name] is connected"
        }
    }
}

# Scan chains, each from its scan_in to its scan_out and every scan flop once
if {[catch {open $folder/cheju_mc_scan.txt} file]} {
    fail "no scan chain list $folder/cheju_mc_scan.txt"
}
set listed {}
set chains 0
set chain ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line all chain clock length]} {
        if {$chain != $chains} {
            fail "scan chain $chain listed as number $chains"
        }
        set count 0
        incr chains
    } elseif {[regexp {^    (\S+)( inverted)?$} $line all name]} {
        if {$chain eq ""} {
            fail "scan list starts with $name outside a chain"
        }
        if {$name eq "scan_out\[$chain\]"} {
            if {$count != $length} {
                fail "scan chain $chain lists $count flops, not $length"
            }
            set chain done
            continue
        }
        if {$chain eq "done"} {
            fail "scan list has $name after a scan output"
        }
        if {[dict exists $listed $name]} {
            fail "scan flop $name listed twice"
        }
        dict set listed $name 1
        incr count
    }
}
close $file
if {$chain ne "done"} {
    fail "scan chain [expr {$chains - 1}] does not end at its scan output"
}
set scan_flops [lmap pin [get_pins -quiet */SCD] { get_full_name [get_cells -of_objects $pin] }]
# A spare that a metal-only fix uses as a flop joins a chain; no other does
foreach name [dict keys $spares] {
    lassign [dict get $spares $name] cell function pins
    set on_chain [dict exists $listed $name]
    if {$on_chain && $function eq "-"} {
        fail "spare flop $name is in the scan list"
    }
    if {!$on_chain && $function ne "-" && [lsearch -glob $pins SCD=*] >= 0 && "SCD=open" ni $pins
        && [string match *sdf* $cell]} {
        fail "used spare flop $name is on no scan chain"
    }
}
set scan_flops [lmap flop $scan_flops {
    if {[dict exists $spares $flop] && [lindex [dict get $spares $flop] 1] eq "-"} continue
    set flop
}]
foreach flop $scan_flops {
    if {![dict exists $listed $flop]} {
        fail "scan flop $flop not in the scan list"
    }
}
if {[dict size $listed] != [llength $scan_flops]} {
    fail "scan list names [dict size $listed] flops, the netlist has [llength $scan_flops]"
}
if {$chains != [llength [get_ports -quiet scan_in*]]} {
    fail "scan list has $chains chains for [llength [get_ports -quiet scan_in*]] scan inputs"
}

# Parasitics
# Unused SRAM outputs drive no load and so have no parasitics.
foreach corner $::env(HANDOFF_CORNERS) {
    set spef $folder/cheju_mc_$corner.spef
    if {[catch {read_spef -name $corner $spef} error]} {
        fail "$spef does not read: $error"
    }
    with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $report all unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report all partial]} {
        fail "no annotation report for $spef"
    }
    if {$partial > 0} {
        fail "$spef leaves $partial drivers partly unannotated"
    }
    set loose 0
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {[llength $pin] != 1 || [set found [get_pins -quiet $pin]] eq ""} continue
        set net [get_nets -quiet -of_objects $found]
        if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1
                           || [llength [get_ports -quiet -of_objects $net]] > 0)} {
            fail "$spef leaves the net of $pin unannotated"
        }
        incr loose
    }
    if {$loose != $unannotated} {
        fail "$spef leaves $unannotated drivers unannotated, $loose of them without a load"
    }
    puts "note: $spef annotates every driver with a load"
}

# Constraints of each mode at each clock, read without the mode variable
set constraint_files 0
foreach {name core_period} $::env(HANDOFF_CLOCKS) {
    set periods [list func [list clk_core $core_period clk_ring 40.0] shift {clk_core 40.0 clk_ring 40.0}]
    foreach mode $::env(HANDOFF_MODES) {
        set sdc $folder/${name}_$mode.sdc
        if {[catch {read_sdc $sdc} error]} {
            fail "$sdc does not read: $error"
        }
        dict for {clock period} [dict get $periods $mode] {
            set found [get_clocks -quiet $clock]
            if {$found eq ""} {
                fail "$sdc has no clock $clock"
            }
            set read [get_property $found period]
            if {abs($read - $period) > 0.0005} {
                fail [format "%s gives %s a period of %.3f ns, not %.3f ns" $sdc $clock $read $period]
            }
        }
        puts "note: $sdc reads with clk_core at [dict get $periods $mode clk_core] ns"
        incr constraint_files
    }
}

puts "PASS handoff netlist: $cells cells and $fill fill and decap cells, ports as in the LEF, [expr {[dict size $spares] - $used}] spare cells tied and $used used as the spare table gives, $chains scan chains through [dict size $listed] flops, [llength $::env(HANDOFF_CORNERS)] SPEF files and $constraint_files mode constraints read"
