# Clock structure before the tree: the main gate at the clock pin, wake-up flops at their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A point inside the core, a few rows in from the edge that a pin sits on
proc inside_core {core bterm inset} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    return [list $x $y]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port behind a net, through the buffers and inverter pairs that the
# flow and its repairs put on ports. Placement's repair put four of them
# between fill_next_valid and its wake-up flop, so up to eight are followed.
proc input_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc move_to {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set inset [expr {2 * $row_height}]

# Main gate
# The gate sits at the clock pin, so that at idle only the root wire and the
# ungated flops toggle.
set main_gate [$block findInst u_idle_control.u_main_gate.u_cell]
if {$main_gate eq "NULL"} {
    utl::error FLW 750 "The main clock gate u_idle_control.u_main_gate is missing."
}
move_to $main_gate [inside_core $core $clock_port $inset]

# Wake-up flops
# The ungated flops whose data come straight from an input port sample the
# valids, so they are port registers. Each goes next to its pin.
set wake_flops {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set port [input_port [$data getNet]]
    if {$port eq ""} continue
    move_to $inst [inside_core $core $port $inset]
    lappend wake_flops $inst
    puts "Clock: wake-up flop [$inst getName] placed at [$port getName]"
}
if {[llength $wake_flops] != 3} {
    utl::error FLW 751 "Found [llength $wake_flops] wake-up flops on the ungated clock, not 3."
}

detailed_placement

# The tree builder moves clock gates toward their registers, which took the
# main gate back to the middle of the die, so the gate is held where it is.
$main_gate setPlacementStatus FIRM
