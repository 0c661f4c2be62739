# Spare-cell clusters, fixed before global placement

source $::env(SPARE_SITES)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Cluster contents in two rows, each cell with the inputs that are tied
set cluster_rows {
    {
        {sdfrbpq_1 flop {D SCD SCE CLK RESET_B}}
        {slgcp_1 gate {GATE SCE CLK}}
        {tielo tie_0 {}}
        {tielo tie_1 {}}
        {mux2_1 mux2 {A0 A1 S}}
    }
    {
        {nand2_1 nand2_0 {A B}}
        {nand2_1 nand2_1 {A B}}
        {nor2_1 nor2_0 {A B}}
        {nor2_1 nor2_1 {A B}}
        {tielo tie_2 {}}
        {inv_1 inv_1 {A}}
        {inv_4 inv_4 {A}}
        {buf_1 buf_1 {A}}
        {buf_4 buf_4 {A}}
        {tielo tie_3 {}}
        {a21oi_1 a21oi {A1 A2 B1}}
        {o21ai_1 o21ai {A1 A2 B1}}
        {xor2_1 xor2 {A B}}
    }
}
# A tie drives at most 8 inputs, the cells' fan-out limit.
set tie_fanout 8

# Occupied places: macros, fixed cells and blockages
proc occupied_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED PLACED}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc row_width {cells} {
    set width 0
    foreach cell $cells {
        incr width [[[ord::get_db] findMaster sg13g2_[lindex $cell 0]] getWidth]
    }
    return $width
}

proc row_covering {block y left right} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $left && [$box xMax] >= $right} {
            return $row
        }
    }
    return ""
}

# The pair of rows nearest the site that holds the cluster, searched in
# steps of five sites and of one row, the nearest first
proc find_place {block x y widths boxes} {
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set base [expr {($y - [$core yMin]) / $row_height}]
    set candidates {}
    for {set rows -20} {$rows <= 20} {incr rows} {
        for {set steps -80} {$steps <= 80} {incr steps} {
            lappend candidates [list [expr {abs($rows) * $row_height + abs($steps) * 5 * $site_width}] $rows $steps]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost rows steps
        set bottom [expr {[$core yMin] + ($base + $rows) * $row_height}]
        set places {}
        foreach width $widths offset {0 1} {
            set row_y [expr {$bottom + $offset * $row_height}]
            set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width + $steps * 5) * $site_width}]
            set row [row_covering $block $row_y $left [expr {$left + $width}]]
            if {$row eq "" || [overlaps [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]] $boxes]} {
                break
            }
            lappend places [list $row [expr {[[$row getBBox] xMin] + ($left - [[$row getBBox] xMin]) / $site_width * $site_width}]]
        }
        if {[llength $places] == 2} {
            return $places
        }
    }
    return {}
}

# Clusters
set boxes [occupied_boxes $block]
set created 0
set cluster 0
foreach target $spare_sites {
    set x [expr {round([lindex $target 0] * $micron)}]
    set y [expr {round([lindex $target 1] * $micron)}]
    set widths [lmap cells $cluster_rows { row_width $cells }]
    set places [find_place $block $x $y $widths $boxes]
    if {$places eq ""} {
        utl::error FLW 780 "No room for spare cluster $cluster near ($target) um."
    }

    set prefix [format spare_c%02d $cluster]
    set ties {}
    set inputs {}
    foreach cells $cluster_rows place $places {
        lassign $place row left
        set box [$row getBBox]
        foreach cell $cells {
            lassign $cell type name pins
            set master [$db findMaster sg13g2_$type]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            lappend boxes [list [[$inst getBBox] xMin] [$box yMin] [[$inst getBBox] xMax] [$box yMax]]
            if {$type eq "tielo"} {
                lappend ties $inst
            }
            foreach pin $pins {
                lappend inputs [$inst findITerm $pin]
            }
            incr created
        }
    }

    # Every input on a tie, at most eight a tie
    if {[llength $inputs] > [llength $ties] * $tie_fanout} {
        utl::error FLW 781 "$prefix has [llength $inputs] inputs for [llength $ties] ties."
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block [$tie getName]_lo]
        [$tie findITerm L_LO] connect $net
        foreach input [lrange $inputs $index [expr {$index + $tie_fanout - 1}]] {
            $input connect $net
        }
        incr index $tie_fanout
        $net setDoNotTouch 1
    }
    incr cluster
}

# Repairs, resizing and the ECO leave spares alone.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_connect
puts "Spares: $cluster clusters, $created cells, fixed"
