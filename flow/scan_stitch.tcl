# Scan chains stitched by place after the first global placement: eight on
# clk_core and one on clk_ring, each starting and ending at the south edge,
# with the registers of each clock gate next to each other

set block [ord::get_db_block]
set core_chains 8
set ring_chain 8

# Registers regrouped under the clock gates of their enable by place
source [file join [file dirname [info script]] gate_groups.tcl]
regroup_gate_registers $block

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The unit of a flop in a chain: the net of the inferred clock gate that
# clocks it, or the flop alone. A chain takes a gate's flops one after the
# other, so that its shift paths stay inside one branch of the clock tree.
proc chain_unit {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match {clockgate$*} [[$iterm getInst] getName]]} {
            return [$net getName]
        }
    }
    return [$flop getName]
}

# Up the west half of a column and down its east half, a unit at a time
proc serpentine {flops} {
    set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set units [dict create]
    foreach flop $flops {
        dict lappend units [chain_unit $flop] $flop
    }
    set up {}
    set down {}
    dict for {unit members} $units {
        set places {}
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            lassign [$flop getLocation] x y
            lappend places [list $y $x $flop]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        if {$x <= $middle} {
            set ordered [lmap entry [lsort -integer -index 0 $places] { lindex $entry 2 }]
            lappend up [list $y $x $ordered]
        } else {
            set ordered [lmap entry [lsort -integer -decreasing -index 0 $places] { lindex $entry 2 }]
            lappend down [list $y $x $ordered]
        }
    }
    set order [lsort -real -index 0 $up]
    lappend order {*}[lsort -real -decreasing -index 0 $down]
    return [concat {*}[lmap entry $order { lindex $entry 2 }]]
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "clk_core"} {
        lappend core_flops $inst
    } elseif {$root eq "clk_ring"} {
        lappend ring_flops $inst
    } else {
        utl::error FLW 730 "Scan flop [$inst getName] has no clock from clk_core or clk_ring."
    }
}

# Core chains in columns of equal length, across the die from west to east
set core_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $ring_flops]

# Synchronizers
# A synchronizer's first stage must feed its second stage and nothing else,
# so the second stage follows it in the chain.
set by_register {}
foreach flop [concat $core_flops $ring_flops] {
    dict set by_register [lindex [split [$flop getName] {$}] 0] $flop
}
set second_stages {}
dict for {register flop} $by_register {
    if {[regsub {stage1} $register stage2 twin] && [dict exists $by_register $twin]} {
        dict set second_stages [$flop getName] [dict get $by_register $twin]
    }
}
set twins [dict values $second_stages]
set ordered {}
foreach chain $chains {
    set order {}
    foreach flop $chain {
        if {$flop in $twins} continue
        lappend order $flop
        if {[dict exists $second_stages [$flop getName]]} {
            lappend order [dict get $second_stages [$flop getName]]
        }
    }
    lappend ordered $order
}

# Chain ends
# A register at either end of a chain sits on a scan port's path, which makes
# it a port register, held near the mean clock arrival. The tap registers are
# clocked late on purpose (clock_skew.tcl), so no chain starts or ends on one.
# The nearest register that is neither a tap nor a synchronizer stage takes
# that end instead.
proc reads_sram {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc may_end_chain {flop} {
    expr {![reads_sram $flop] && ![string match *stage* [$flop getName]]}
}

proc nearest_end {chain target} {
    lassign [$target getLocation] x y
    set best -1
    set best_distance 0
    set index 0
    foreach flop $chain {
        if {[may_end_chain $flop]} {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 732 "A chain has no register that may end it."
    }
    return $best
}

set chains $ordered
set ordered {}
foreach chain $chains {
    if {![may_end_chain [lindex $chain 0]]} {
        set index [nearest_end $chain [lindex $chain 0]]
        set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
    }
    if {![may_end_chain [lindex $chain end]]} {
        set index [nearest_end [lrange $chain 1 end] [lindex $chain end]]
        incr index
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend ordered $chain
}

# Stitch
set report {}
set index 0
foreach chain $ordered {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 731 "Chain $index has no scan_in or scan_out port."
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input connect $net
    }
    foreach flop $chain {
        # The tap registers are fixed and untouchable, so they are freed for
        # the stitch alone.
        set held [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        set pin [$flop findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [output_net $block $flop]
        $flop setDoNotTouch $held
    }

    # The scan output was tied low until now.
    set old [$output getNet]
    $output disconnect
    $output connect $net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        set next "NULL"
        set input_pin [$inst findITerm A]
        if {$input_pin ne "NULL"} {
            set next [$input_pin getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }

    set clock [expr {$index == $ring_chain ? "clk_ring" : "clk_core"}]
    lappend report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}

source [file join [file dirname [info script]] flow_reports.tcl]
write_lines scan_chains.rpt $report
puts "Scan: [join $report {; }]"
