# Decap cells in the row gaps, before detailed routing
#
# Gaps beside clock-tree cells and gates come first, then the rows in front
# of the SRAM pins, then every other gap in a global-route cell whose Metal2
# demand leaves room. Plain fill takes what is left after routing. Names
# carry the region: decap_clock_N, decap_sram_N, decap_rows_N.

# Within this many um of a clock cell, in its row or the next
set ::decap_clock_reach 10.0
# Rows within this many um of an SRAM's pin edge
set ::decap_sram_reach 20.0

# Metal2 guides in each global-route cell
proc metal2_demand {block} {
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    array set demand {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "Metal2"} continue
            set box [$guide getBox]
            for {set i [expr {[$box xMin] / $pitch_x}]} {$i < [$box xMax] / $pitch_x} {incr i} {
                for {set j [expr {[$box yMin] / $pitch_y}]} {$j < [$box yMax] / $pitch_y} {incr j} {
                    incr demand($i,$j)
                }
            }
        }
    }
    return [list $pitch_x $pitch_y [array get demand]]
}

proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc place_decaps {block} {
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set clock_reach [expr {round($::decap_clock_reach * $micron)}]
    set sram_reach [expr {round($::decap_sram_reach * $micron)}]

    # Metal2 room after the router's reserve
    set layer [[$db getTech] findLayer Metal2]
    lassign [metal2_demand $block] pitch_x pitch_y demand_list
    array set demand $demand_list
    set tracks [expr {$pitch_x / [$layer getPitch]}]
    set room [expr {$tracks * (1.0 - [$layer getLayerAdjustment])}]

    # Placed cells by row, clock cells, SRAM pin edges
    array set cells {}
    set clock_cells {}
    set pin_edges {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
            lappend pin_edges [list [$box xMin] [$box xMax] $y]
            continue
        }
        if {![$inst isPlaced]} continue
        lappend cells([$box yMin]) [list [$box xMin] [$box xMax]]
        if {[is_clock_cell $inst]} {
            lappend clock_cells [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }

    # Blockages count as taken in every row that they cross.
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set y [[$row getBBox] yMin]
            if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
                lappend cells($y) [list [$box xMin] [$box xMax]]
            }
        }
    }

    set decap_8 [$db findMaster sg13g2_decap_8]
    set decap_4 [$db findMaster sg13g2_decap_4]
    set width_8 [$decap_8 getWidth]
    set width_4 [$decap_4 getWidth]
    array set count {clock 0 sram 0 rows 0}
    array set area {clock 0 sram 0 rows 0}
    set skipped 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set taken [lsort -integer -index 0 [expr {[info exists cells($y)] ? $cells($y) : {}}]]
        set start [$box xMin]
        foreach interval [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval left right
            set origin [$box xMin]
            set gap_left [expr {$origin + ($start - $origin + $site_width - 1) / $site_width * $site_width}]
            set gap_right [expr {$origin + (min($left, [$box xMax]) - $origin) / $site_width * $site_width}]
            set start [expr {max($start, $right)}]
            if {$gap_right - $gap_left < $width_4} continue

            # Region of the gap
            set region rows
            foreach clock $clock_cells {
                lassign $clock clock_left clock_right clock_y
                if {abs($clock_y - $y) <= $row_height && $gap_left <= $clock_right + $clock_reach
                    && $gap_right >= $clock_left - $clock_reach} {
                    set region clock
                    break
                }
            }
            if {$region eq "rows"} {
                foreach edge $pin_edges {
                    lassign $edge edge_left edge_right edge_y
                    if {$gap_right > $edge_left && $gap_left < $edge_right
                        && abs($y + $row_height / 2 - $edge_y) <= $sram_reach} {
                        set region sram
                        break
                    }
                }
            }

            # Room on Metal2 for the rest
            if {$region eq "rows"} {
                set key "[expr {($gap_left + $gap_right) / 2 / $pitch_x}],[expr {($y + $row_height / 2) / $pitch_y}]"
                if {[info exists demand($key)] && $demand($key) >= $room} {
                    incr skipped
                    continue
                }
            }

            set x $gap_left
            foreach master [list $decap_8 $decap_4] width [list $width_8 $width_4] {
                while {$x + $width <= $gap_right} {
                    set inst [odb::dbInst_create $block $master decap_${region}_$count($region)]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr count($region)
                    set area($region) [expr {$area($region) + $width * $row_height}]
                    incr x $width
                }
            }
        }
    }
    global_connect
    foreach region {clock sram rows} {
        puts [format "Decaps: %s %d cells, %.0f um2" $region $count($region) \
            [expr {$area($region) / double($micron) / $micron}]]
    }
    puts "Decaps: $skipped gaps left to the router, in cells with Metal2 demand of [format %.1f $room] tracks or more"
}
