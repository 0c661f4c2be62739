# SRAM placement from the window and bank in each instance path

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Channel and halo
# The pin edges of each pair face a channel that holds the address and tap
# registers. The other three sides keep a halo free of cells.
set channel $::env(SRAM_CHANNEL)
set halo $::env(SRAM_HALO)
set edge_clearance 2.52

# The macros sit on the manufacturing grid and on the row grid, so that the
# rows beside them are cut cleanly. The upper bank of a pair sits six
# horizontal tracks above a row boundary. Flush with the row, the row's Metal1
# rails lay on the bank's obstruction, and nearer than 2.4 um the bank's
# n-well, which reaches 0.225 um below its edge, breaks the 1.8 um well
# spacing to the cells' n-well. Off the track grid its pins lose their access.
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]

proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    expr {$origin + $steps * $pitch}
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {u_window_(prev|next)[./]u_bank_r([01])_w([01])[./]} $name -> window row word]} {
        utl::error FLW 720 "Macro $name is in no window bank."
    }
    set width [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]

    # Word parity 0 is the west column and 1 the east column.
    if {$word == 0} {
        set x $core_left
    } else {
        set x [snap [expr {$core_right - $width}] $core_left $site_width down]
    }

    # The previous frame's window runs along the north edge and the next
    # frame's along the south edge. Row parity 0 is the upper bank, in R0 with
    # its pins down, and row parity 1 the lower bank, mirrored with its pins up.
    if {$window eq "prev"} {
        set upper [snap [expr {$core_top - $height - $edge_clearance}] $core_bottom $row_height down]
        set lower [snap [expr {$upper - $channel - $height}] $core_bottom $row_height down]
    } else {
        set lower $core_bottom
        set upper [snap [expr {$lower + $height + $channel}] $core_bottom $row_height up]
    }
    set upper [expr {$upper + $edge_clearance}]
    if {$row == 0} {
        set y $upper
        set orientation R0
    } else {
        set y $lower
        set orientation MX
    }

    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    incr placed

    # Halo on the three sides away from the pins
    set left [expr {max($core_left, $x - $halo)}]
    set right [expr {min($core_right, $x + $width + $halo)}]
    if {$orientation eq "R0"} {
        set bottom $y
        set top [expr {min($core_top, $y + $height + $halo)}]
    } else {
        set bottom [expr {max($core_bottom, $y - $halo)}]
        set top [expr {$y + $height}]
    }
    odb::dbBlockage_create $block \
        [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]

    # Routing lane along the channel
    # A soft blockage over the middle of the channel keeps the placer from
    # filling it with logic of other units, whose wires then cross the SRAMs,
    # which leave no vertical tracks. Rows next to each pin edge stay open for
    # the tap and address registers.
    if {$row == 0 && $::env(SRAM_CHANNEL_LANE) > 0} {
        set middle [expr {($lower + $height + $upper) / 2}]
        set lane [odb::dbBlockage_create $block \
            [expr {round($x * $micron)}] [expr {round(($middle - $::env(SRAM_CHANNEL_LANE) / 2) * $micron)}] \
            [expr {round(($x + $width) * $micron)}] [expr {round(($middle + $::env(SRAM_CHANNEL_LANE) / 2) * $micron)}]]
        $lane setSoft
    }
}

if {$placed != 8} {
    utl::error FLW 721 "Found $placed SRAMs, not 8."
}
