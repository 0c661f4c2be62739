# Registers behind the clock gates that synthesis inferred, grouped by place
#
# Synthesis gives an enable as many gates as its registers need, at most 8
# registers to a gate, and fills them in bit order. The bits of one word lie
# apart in the placed datapath, so a gate's registers can be hundreds of
# microns apart, and the tree then builds a branch behind the gate for each
# of them. The gates of one enable share clock, enable and test enable
# (behind the buffers and inverters that placement puts on these nets), so
# any of them may clock any of their registers. We split each enable's
# registers into as many compact groups as it has gates, by halving along the
# wider side, and put each gate at the middle of its group. The function, the
# gates and the registers stay as they were.
#
# The scan stitch regroups after the first global placement, so that the
# second one pulls each gate's registers together, and orders each chain by
# gate; after the second global placement each gate moves to the middle of
# its registers again. These procedures serve both hooks.

set ::most_per_gate 8

# The net behind the buffers and inverters that placement put on a net, and
# the count of inversions on the way, modulo 2
proc source_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inversions [expr {1 - $inversions}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inversions]
}

proc gate_key {gate} {
    set key {}
    foreach pin {CLK GATE SCE} {
        lassign [source_net [[$gate findITerm $pin] getNet]] net inversions
        lappend key [expr {$net eq "NULL" ? "" : [$net getName]}] $inversions
    }
    return $key
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {register x y} into count groups of at most most registers,
# halving along the wider side and sharing the registers out by gate count.
proc split_groups {items count most} {
    if {$count == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $index [lsort -index 0 $items]]
    set first_count [expr {$count / 2}]
    set second_count [expr {$count - $first_count}]
    set total [llength $sorted]
    set first [expr {int(round(double($total) * $first_count / $count))}]
    set first [expr {max($first, $first_count, $total - $most * $second_count)}]
    set first [expr {min($first, $most * $first_count, $total - $second_count)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $first_count $most] \
                   [split_groups [lrange $sorted $first end] $second_count $most]]
}

# Inferred gates by enable
proc gates_by_enable {block} {
    set by_enable [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match {clockgate$*} [$inst getName]]} continue
        dict lappend by_enable [gate_key $inst] $inst
    }
    if {[dict size $by_enable] == 0} {
        utl::error FLW 770 "Found no clock gate that synthesis inferred."
    }
    return $by_enable
}

# The registers that a gate clocks
proc gate_registers {gate} {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set register [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [$register findITerm D] eq "NULL"} {
            utl::error FLW 771 "[$gate getName] clocks [$register getName]/[[$iterm getMTerm] getName], not a register."
        }
        lappend registers $register
    }
    return $registers
}

proc group_span {registers} {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [centre $register] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Each gate to the middle of its registers; detailed placement makes the place
# legal.
proc place_gate {gate registers} {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [centre $register] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

proc report_spans {what count before after} {
    puts [format "Clock gates: %s; span of a gate's registers (x + y) %.1f um on average before, %.1f um after;\
        largest %.1f um before, %.1f um after" $what [mean $before] [mean $after] \
        [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
}

# Regroups the registers of each enable by place, and places the gates.
proc regroup_gate_registers {block} {
    set by_enable [gates_by_enable $block]
    set regrouped 0
    set before {}
    set after {}
    dict for {key gates} $by_enable {
        set items {}
        foreach gate $gates {
            set registers [gate_registers $gate]
            foreach register $registers {
                lassign [centre $register] x y
                lappend items [list [$register getName] $x $y]
            }
            if {[llength $registers]} {
                lappend before [group_span $registers]
            }
        }
        set count [llength $gates]
        if {[llength $items] > $::most_per_gate * $count} {
            utl::error FLW 772 "[llength $items] registers on $count gates of one enable, over $::most_per_gate a gate."
        }
        foreach gate $gates group [split_groups $items $count $::most_per_gate] {
            set clock_net [[$gate findITerm GCLK] getNet]
            set registers {}
            foreach item $group {
                set register [$block findInst [lindex $item 0]]
                set clock [$register findITerm CLK]
                if {[$clock getNet] ne $clock_net} {
                    $clock disconnect
                    $clock connect $clock_net
                    incr regrouped
                }
                lappend registers $register
            }
            if {![llength $registers]} {
                utl::error FLW 773 "[$gate getName] was left without registers."
            }
            lappend after [group_span $registers]
            place_gate $gate $registers
        }
    }
    report_spans "[dict size $by_enable] enables, [llength [concat {*}[dict values $by_enable]]] gates,\
        $regrouped registers moved to another gate of their enable" 0 $before $after
}

# Places each inferred gate at the middle of its registers.
proc place_gates {block} {
    set spans {}
    set count 0
    dict for {key gates} [gates_by_enable $block] {
        foreach gate $gates {
            set registers [gate_registers $gate]
            lappend spans [group_span $registers]
            place_gate $gate $registers
            incr count
        }
    }
    report_spans "$count gates placed at their registers" $count $spans $spans
}
