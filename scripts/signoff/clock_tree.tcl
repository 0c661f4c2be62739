# Clock tree of cheju_mc at one corner

set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_NS)
set window_limit $::env(CLOCK_WINDOW_NS)
set tap_planned $::env(TAP_OFFSET_PLANNED_NS)
set tap_tolerance $::env(TAP_OFFSET_TOLERANCE_NS)
# IHP's fanout limit of 8 binds the clock nets too.
set most_sinks 8

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed corner
    if {$ok} {
        puts "PASS $name $corner: $detail"
        incr passed
    } else {
        puts "FAIL $name $corner: $detail"
        incr failed
    }
}

# Libraries of the corner
switch $corner {
    slow {
        set cells sg13g2_stdcell_slow_1p08V_125C
        set memory ${sram}_slow_1p08V_125C
    }
    typ {
        set cells sg13g2_stdcell_typ_1p20V_25C
        set memory ${sram}_typ_1p20V_25C
    }
    fast {
        set cells sg13g2_stdcell_fast_1p32V_m40C
        set memory ${sram}_fast_1p32V_m55C
    }
    default {
        error "clock_tree.tcl: unknown corner $corner"
    }
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/$cells.lib
read_liberty $sram_views/lib/$memory.lib
read_def $::env(CLOCK_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)

# Parasitics
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "note: parasitics from $::env(CLOCK_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# The tree's figures are nominal, as the plan gives them, so the derates that
# the timing checks apply are taken off here.
unset_timing_derate
sta::find_timing

# Tree
# Before the tree is built each clock gate drives all its registers directly.
set sinks_on_net [dict create]
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr sinks_on_net $net
}
set widest ""
set widest_sinks 0
dict for {net sinks} $sinks_on_net {
    if {$sinks > $widest_sinks} {
        set widest $net
        set widest_sinks $sinks
    }
}
result [expr {$widest_sinks > 0 && $widest_sinks <= $most_sinks}] tree \
    "[llength $clock_pins] clock pins on [dict size $sinks_on_net] nets, at most $widest_sinks on one ($widest), $most_sinks allowed"
if {$widest_sinks > $most_sinks} {
    puts "clock-tree $corner: $passed passed, $failed failed"
    exit 1
}

# Arrivals
proc arrival_ns {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

set arrivals [dict create]
set taps [dict create]
set srams [dict create]
set unclocked {}
set spares {}
set clocked_spares {}
set used_spares [expr {[info exists ::env(CLOCK_USED_SPARES)] ? $::env(CLOCK_USED_SPARES) : {}}]
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set arrival [arrival_ns $pin]

    # Spare flops keep their clocks tied off, but those that a metal-only fix
    # uses, which join the tree as any register does.
    set instance_name [get_name [get_cells -of_objects $pin]]
    if {[string match spare_* $name] && $instance_name ni $used_spares} {
        lappend spares $name
        if {[llength $clocks]} {
            lappend clocked_spares $name
        }
        continue
    }
    if {[llength $clocks] != 1 || $arrival eq ""} {
        lappend unclocked $name
        continue
    }
    set clock [get_name $clocks]
    set instance [get_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
        dict set srams $name [list $clock $arrival]
    } elseif {[regexp {^u_window_(prev|next)\.tap_r([01])_w([01])\[} $instance -> window row word]} {
        dict set taps $name [list $clock $arrival "u_window_$window.u_bank_r${row}_w$word.u_sram/B_CLK"]
    } else {
        dict lappend arrivals $clock [list $name $arrival]
    }
}
result [expr {[llength $unclocked] == 0}] "clocked pins" \
    "[llength $unclocked] clock pins without one clock and an arrival [lrange $unclocked 0 2]"
result [expr {[llength $clocked_spares] == 0}] "spare clocks" \
    "[llength $spares] spare clock pins, [llength $clocked_spares] of them on a clock [lrange $clocked_spares 0 2]"

# Insertion delay and spread, for each clock
foreach clock [lsort [dict keys $arrivals]] {
    set pins [dict get $arrivals $clock]
    dict for {name entry} $srams {
        if {[lindex $entry 0] eq $clock} {
            lappend pins [list $name [lindex $entry 1]]
        }
    }
    set registers [dict get $arrivals $clock]
    set sum 0.0
    foreach entry $registers {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $registers]}]

    set earliest [lindex $pins 0]
    set latest [lindex $pins 0]
    foreach entry $pins {
        if {[lindex $entry 1] < [lindex $earliest 1]} {
            set earliest $entry
        }
        if {[lindex $entry 1] > [lindex $latest 1]} {
            set latest $entry
        }
    }
    set early [expr {[lindex $earliest 1] - $mean}]
    set late [expr {[lindex $latest 1] - $mean}]

    result [expr {[lindex $latest 1] <= $insertion_limit}] "insertion $clock" \
        [format "%.3f ns at most (%s), mean %.3f ns over %d registers, %.2f ns allowed" \
             [lindex $latest 1] [lindex $latest 0] $mean [llength $registers] $insertion_limit]
    result [expr {-$early <= $window_limit && $late <= $window_limit}] "spread $clock" \
        [format "%+.3f to %+.3f ns about the mean (%s, %s) for %d registers and SRAM clock pins, %.2f ns allowed" \
             $early $late [lindex $earliest 0] [lindex $latest 0] [llength $pins] $window_limit]
}

# Taps after their SRAM
# The tap registers are clocked late on purpose for the read from the SRAM,
# which binds at the slow corner, so only that corner holds them to the window.
set offsets {}
set missing {}
dict for {name entry} $taps {
    lassign $entry clock arrival read_clock
    if {![dict exists $srams $read_clock]} {
        lappend missing $read_clock
        continue
    }
    lappend offsets [list [expr {$arrival - [lindex [dict get $srams $read_clock] 1]}] $name]
}
# Latency of each bank's read clock and of its taps, for the run records
set bank_taps [dict create]
dict for {name entry} $taps {
    dict lappend bank_taps [lindex $entry 2] [lindex $entry 1]
}
foreach read_clock [lsort [dict keys $bank_taps]] {
    if {![dict exists $srams $read_clock]} continue
    set latencies [dict get $bank_taps $read_clock]
    puts [format "note: latency %s %s: B_CLK %.3f ns, taps %.3f to %.3f ns" $corner \
        [string map {.u_sram/B_CLK ""} $read_clock] [lindex [dict get $srams $read_clock] 1] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

result [expr {[llength $missing] == 0 && [llength $offsets] == 256}] "tap registers" \
    "[llength $offsets] tap registers, 256 expected, [llength [lsort -unique $missing]] SRAM read clocks not found"
if {[llength $offsets]} {
    set offsets [lsort -real -index 0 $offsets]
    set least [lindex $offsets 0]
    set most [lindex $offsets end]
    set detail [format "%.3f to %.3f ns after B_CLK (%s, %s)" \
                    [lindex $least 0] [lindex $most 0] [lindex $least 1] [lindex $most 1]]
    if {$corner eq "slow"} {
        set deviation [expr {max($tap_planned - [lindex $least 0], [lindex $most 0] - $tap_planned)}]
        result [expr {$deviation <= $tap_tolerance}] "tap offset" \
            [format "%s, %.3f ns at most from the planned %.2f ns, %.2f ns allowed" \
                 $detail $deviation $tap_planned $tap_tolerance]
    } else {
        puts "note: tap offset $corner: $detail"
    }
}

# Make-up of the tree, for the run records: clock gates, the tree's cells
# before and behind the gates, and the hold buffers of the layout
proc gate_above {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match *gcp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set inferred 0
set instantiated 0
set before 0
set behind 0
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
        if {[string match {clockgate$*} $name]} {
            incr inferred
        } else {
            incr instantiated
        }
    } elseif {[regexp {^(clkbuf|clkload|tap_delay|branch_delay)} $name]} {
        set gate [gate_above $inst]
        if {$gate eq "" || [string match *main_gate* $gate]} {
            incr before
        } else {
            incr behind
        }
    } elseif {[string match hold* $name]} {
        incr holds
    }
}
puts "note: make-up $corner: [expr {$inferred + $instantiated}] clock gates ($instantiated in the RTL,\
    $inferred from synthesis), [expr {$before + $behind}] tree cells ($before before the gates, $behind behind),\
    $holds hold buffers"

puts "clock-tree $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
