# Tap registers fixed in the channel, each in front of its SRAM read pin

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# The read data leaves the SRAM 5.4 ns after its clock at the slow corner and
# leaves well under a nanosecond for the wire, so each tap register sits in
# the first channel row in front of its B_DOUT pin, and nothing is inserted
# on the pin's net. The pins lie 17.68 um apart, wider than a scan flop.
proc row_at {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    return ""
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
        set steps [expr {([$box yMin] - [$core yMin]) / $row_height}]
        set y [expr {[$core yMin] + ($steps - 1) * $row_height}]
    } else {
        set steps [expr {([$box yMax] - [$core yMin] + $row_height - 1) / $row_height}]
        set y [expr {[$core yMin] + $steps * $row_height}]
    }
    set row [row_at $block $y]
    if {$row eq ""} {
        utl::error FLW 740 "No row in front of the pins of [$sram getName]."
    }

    set taps {}
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {![string match B_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                set center [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
                lappend taps [list $center [$load getInst] $net]
            }
        }
    }
    if {![llength $taps]} {
        utl::error FLW 741 "No register takes the read data of [$sram getName]."
    }

    # Centred on its pin where it can, else pushed aside along the row
    set places {}
    set free [[$row getBBox] xMin]
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap center flop net
        set width [[$flop getMaster] getWidth]
        set x [expr {$center - $width / 2 - [$core xMin]}]
        set x [expr {[$core xMin] + $x / $site_width * $site_width}]
        set x [expr {max($x, $free)}]
        lappend places [list $x $flop $net]
        set free [expr {$x + $width}]
    }
    set limit [[$row getBBox] xMax]
    set placed {}
    foreach place [lreverse $places] {
        lassign $place x flop net
        set width [[$flop getMaster] getWidth]
        set x [expr {min($x, $limit - $width)}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        $flop setDoNotTouch 1
        $net setDoNotTouch 1
        set limit $x
    }
    puts "Taps: [llength $taps] registers fixed in front of the pins of [$sram getName]"
}
