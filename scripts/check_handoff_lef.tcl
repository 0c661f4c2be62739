# Hand-off abstract of cheju_mc, read back

set lef $::env(HANDOFF_LEF)

proc fail {message} {
    puts "FAIL handoff LEF: $message"
    exit 1
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
if {[catch {read_lef $lef} error]} {
    fail "$lef does not read: $error"
}
set master [[ord::get_db] findMaster cheju_mc]
if {$master eq "NULL"} {
    fail "no macro cheju_mc in $lef"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "cheju_mc is no block with an outline"
}
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc microns {value} {
    format %.3f [expr {double($value) / $::micron}]
}

# Edge and layer of each port
# Signals leave on Metal2 at the north and south edges and on Metal3 at the
# west and east edges.
proc expected_edge {name} {
    switch -glob -- $name {
        fill_* { return north }
        node_* { return west }
        pix_* { return east }
        default { return south }
    }
}
set edge_layers {north Metal2 south Metal2 west Metal3 east Metal3}

proc edges_touched {box} {
    set edges {}
    if {[$box yMax] == $::height} { lappend edges north }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $::width} { lappend edges east }
    return $edges
}

# Pins
set signals 0
set supplies {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            lappend edges {*}[edges_touched $box]
            dict lappend pin_shapes $layer [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set layers [lsort -unique $layers]
    set edges [lsort -unique $edges]
    if {![llength $layers]} {
        fail "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name on $layers, not on TopMetal1 alone"
        }
        lappend supplies "$name $type"
        continue
    }
    set edge [expected_edge $name]
    if {$edges ne $edge} {
        fail "pin $name on the [expr {[llength $edges] ? [join $edges {, }] : {no}}] edge, not on the $edge edge alone"
    }
    if {$layers ne [dict get $edge_layers $edge]} {
        fail "pin $name on $layers, not on [dict get $edge_layers $edge] alone"
    }
    incr signals
}
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    fail "supply pins [lsort $supplies], not VDD and VSS"
}

# Obstructions
# Metal1 to TopMetal1 are closed over the whole outline. Only a gap of two
# minimum spacings around a pin of the same layer may stay open, and no
# obstruction may lie on a pin.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [odb::newSetFromRect 0 0 $width $height]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer_name]} {
        fail "no obstruction on $layer_name"
    }
    set closed [odb::orSets [dict get $obstructions $layer_name]]
    set open [odb::subtractSet $outline $closed]
    set pins {}
    if {[dict exists $pin_shapes $layer_name]} {
        set pins [odb::orSets [dict get $pin_shapes $layer_name]]
        set spacing [[$tech findLayer $layer_name] getSpacing]
        set open [odb::subtractSet $open [odb::bloatSet $pins [expr {2 * $spacing}]]]
    }
    set holes [odb::getRectangles $open]
    if {[llength $holes]} {
        set hole [lindex $holes 0]
        fail [format "%s open over %d areas away from its pins, one at (%s %s) to (%s %s) um" $layer_name \
            [llength $holes] [microns [$hole xMin]] [microns [$hole yMin]] [microns [$hole xMax]] [microns [$hole yMax]]]
    }
    if {$pins ne ""} {
        set covered [odb::getRectangles [odb::andSet $closed $pins]]
        if {[llength $covered]} {
            set pin [lindex $covered 0]
            fail [format "%s obstruction lies on a pin at (%s %s) to (%s %s) um" $layer_name \
                [microns [$pin xMin]] [microns [$pin yMin]] [microns [$pin xMax]] [microns [$pin yMax]]]
        }
    }
}

puts [format "PASS handoff LEF: cheju_mc %s x %s um, %d signal pins on their edges, VDD and VSS on TopMetal1, Metal1 to TopMetal1 closed but for the pins" \
    [microns $width] [microns $height] $signals]
