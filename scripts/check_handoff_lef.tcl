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

# Pins
# Signals come out on Metal2 to Metal5, and the supply on the TopMetal1 straps.
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        fail "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name on $layers, not on TopMetal1 alone"
        }
        lappend supplies "$name $type"
    } else {
        foreach layer $layers {
            if {$layer ni $signal_layers} {
                fail "signal pin $name on $layer"
            }
        }
        incr signals
    }
}
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    fail "supply pins [lsort $supplies], not VDD and VSS"
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} {
        fail "no obstruction on $layer"
    }
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "PASS handoff LEF: cheju_mc %.3f x %.3f um, %d signal pins, VDD and VSS on TopMetal1, obstructions on %s" \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
    $signals [join $blocked ", "]]
