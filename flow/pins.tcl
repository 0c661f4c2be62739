# Pin sides from the data flow, with the spine and logic band found from the SRAMs

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# Spine and logic band
# The spine lies between the west and east SRAM columns, the logic band
# between the two windows.
set spine_left $die_left
set spine_right $die_right
set band_bottom $die_bottom
set band_top $die_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match *_w0* $name]} {
        set spine_left [expr {max($spine_left, [$box xMax] / double($micron))}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin] / double($micron))}]
    }
    if {[string match *u_window_next* $name]} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($micron))}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / double($micron))}]
    }
}
# Pins keep 20 um clear of the SRAM corners.
set spine [format "%.2f-%.2f" [expr {$spine_left + 20.0}] [expr {$spine_right - 20.0}]]
set band [format "%.2f-%.2f" [expr {$band_bottom + 20.0}] [expr {$band_top - 20.0}]]

proc signal_pins {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Fill links over the spine at the north edge
set_io_pin_constraint -region top:$spine -pin_names [signal_pins $block {fill_*}]

# Node vectors at the west edge
set_io_pin_constraint -region left:$band -pin_names [signal_pins $block {node_*}]

# Pixel output at the east edge
set_io_pin_constraint -region right:$band -pin_names [signal_pins $block {pix_*}]

# Clocks, resets, ring and scan over the spine at the south edge
set_io_pin_constraint -region bottom:$spine \
    -pin_names [signal_pins $block {clk_* rst_* ring_* scan_* test_mode}]
