# Pins as release 1.0 placed them
#
# Later releases replace release 1.0 in the chip, which has placed its LEF, so
# every signal pin keeps its layer, shape and place. pins_release_1_0.tcl
# (written by scripts/pin_places.py from release 1.0's final DEF) places them
# all, and the pin placement that follows has none left to place.

source [file join [file dirname [info script]] pins_release_1_0.tcl]

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 720 "Pins without a place from release 1.0: [join $unplaced {, }]"
}
