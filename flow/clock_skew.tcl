# Useful skew at the tap registers, and the ungated branches held to the gated tree

set block [ord::get_db_block]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate above a register, or the clock port if there is none
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
                break
            }
        }
    }
    return ""
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Tap gates
# The tap registers take the read data 5.7 ns after their SRAM's clock at the
# slow corner with the late derate, more than a 6.0 ns cycle leaves after
# uncertainty and setup, and at 7.142 ns about 0.85 ns remain for the wire and
# the skew. So each tap gate is clocked through a buffer or delay cell, and
# its registers TAP_CLOCK_OFFSET (0.45 ns) after the SRAM. The hop on to the
# filter, which has most of a cycle to spare, gives that back. No scan chain
# starts or ends on a tap (scan_stitch.tcl), so the taps are not port
# registers.
# The tree builder takes no latency on pins, so this is done after the tree.
set planned_offset $::env(TAP_CLOCK_OFFSET)
set tap_gates {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach pin [$sram getITerms] {
        if {![string match B_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set gate [clock_source [[$load getInst] findITerm CLK]]
            if {[$block findInst $gate] ne "NULL" && ![dict exists $tap_gates $gate]} {
                dict set tap_gates $gate [list [$sram getName] [[$load getInst] getName]]
            }
        }
    }
}
if {[dict size $tap_gates] != 8} {
    utl::error FLW 760 "Found [dict size $tap_gates] tap gates, not 8."
}

proc tap_offset {sram tap} {
    estimate_parasitics -placement
    expr {[arrival $tap/CLK] - [arrival $sram/B_CLK]}
}

# The nearest net at or above a leaf that has room for one more clock pin
# and the leaf's polarity, or "" if the tree above holds other cells
proc tap_source {leaf} {
    set net $leaf
    set inverted 0
    while {$inverted || [llength [$net getITerms]] > 8} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {_(buf|inv)_} $cell]} {
            return ""
        }
        if {[string match *_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# A buffer chain of the tree that no longer drives anything goes.
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[$inst getMaster] eq "NULL" || ![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
            return
        }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# The tree builder fed the tap gates and the SRAM read gates from leaves up
# to 0.5 ns apart, so the offsets spread and the 5% derates on the unshared
# branches took about 0.1 ns more at sign-off. Each delay cell therefore
# hangs from the leaf net of its SRAM's read gate, and the two share the
# tree down to that leaf. Where the leaf already drives eight pins, the
# fan-out limit, the cell hangs from the nearest net above it with room and
# the same polarity. Each gate gets the buffer or delay cell whose offset
# comes nearest the plan.
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
dict for {gate found} $tap_gates {
    lassign $found sram tap
    set read_gate [$block findInst [clock_source [[$block findInst $sram] findITerm B_CLK]]]
    set leaf [tap_source [[$read_gate findITerm CLK] getNet]]
    if {$leaf eq ""} {
        utl::error FLW 761 "No net of the tree above [$read_gate getName] has room for the tap delay of $gate."
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $gate/CLK] \
        -buffer_name tap_delay -net_name tap_delay_clock
    set delay [[driver_of [[[$block findInst $gate] findITerm CLK] getNet]] getInst]
    set input [$delay findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $leaf
    remove_dangling $old
    set best ""
    foreach cell $delay_cells {
        replace_cell [$delay getName] $cell
        set error [expr {abs([tap_offset $sram $tap] - $planned_offset)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $cell $error]
        }
    }
    replace_cell [$delay getName] [lindex $best 0]
    set_dont_touch [$delay getName]
    puts [format "Clock: taps of %s clocked %.3f ns after its read port through %s on %s, %.2f ns planned" \
        $sram [tap_offset $sram $tap] [lindex $best 0] [$leaf getName] $planned_offset]
}

# Ungated branches
# The wake-up flops are port registers on the ungated root. A branch that the
# tree left more than 150 ps ahead of the mean arrival gets delay cells.
set arrivals [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[clock_source $clock] ne "clk_core"} continue
    set name [$inst getName]
    set early [expr {$mean - [arrival $name/CLK]}]
    set added 0
    while {$early > 0.15 && $added < 4} {
        set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name/CLK] \
            -buffer_name branch_delay -net_name branch_delay_clock]
        set_dont_touch $delay
        estimate_parasitics -placement
        set early [expr {$mean - [arrival $name/CLK]}]
        incr added
    }
    if {$added || [string match *valid_seen* $name]} {
        puts [format "Clock: %s on the ungated root, %.3f ns from the mean arrival, %d delay cells" \
            $name [expr {-$early}] $added]
    }
}
