# Pins from a fixed table
#
# The full outline's releases replace release 1.0 in the chip, which has
# placed its LEF, so every signal pin keeps its layer, shape and place
# (pins_release_1_0.tcl, written by scripts/pin_places.py from release 1.0's
# final DEF). The compact part packs the same pins, in the same order, into
# its own outline (pins_compact.tcl, written by scripts/compact_pins.py). The
# self-test pins of release 4.0 come from a short table of each outline. The
# tables place every pin, and the pin placement that follows has none left.

source $::env(PIN_PLACES)
source $::env(SELF_TEST_PIN_PLACES)

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 720 "Pins without a place in [file tail $::env(PIN_PLACES)]: [join $unplaced {, }]"
}

# Fill write registers under their pins
# Every port is registered next to its pin. The fill units' write data
# registers take the fill data straight from the north pins, and placement
# had drawn those of the next-frame unit toward its SRAMs on the south side,
# about 1,100 um from their pins, so the input wire missed the fill link's
# budget. A region in the band under the fill pins holds them there, and the
# hop on to the SRAMs, which has most of a cycle, takes the distance.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set xs {}
foreach bterm [$block getBTerms] {
    if {![string match fill_*_data* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set margin [expr {40 * $micron}]
set depth [expr {150 * $micron}]
set region [odb::dbRegion_create $block fill_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[$core yMax] - $depth}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [$core yMax]
set group [odb::dbGroup_create $region fill_registers]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_fill_(prev|next)\.write_data\\\[} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        $group addInst $inst
        incr members
    }
}
if {$members != 128} {
    utl::error FLW 721 "Found $members fill write data registers, not 128."
}
puts "Pins: $members fill write data registers held under the fill pins"
