# An antenna diode at every input, in the core's edge next to its pin
#
# The chip's wire to an input then needs no diode of its own, and the abstract
# gives each input the diode's area. Many first cells lie far inside, some
# below the fill registers' region, where the block's own wire to them would
# reach the diode only on a higher layer. A diode in a region joins its group,
# or legalization would push it out. The diodes are fixed before global
# routing, and joined to the supplies with the other cells.

proc place_input_diodes {block} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set placed {}
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend missing $name
            continue
        }

        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]

        set diode [odb::dbInst_create $block $master input_diode_[regsub -all {[^A-Za-z0-9]+} $name _]]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    foreach group [$region getGroups] {
                        $group addInst $diode
                    }
                }
            }
        }
        lappend placed $diode
    }
    global_connect
    puts "Ports: [llength $placed] input diodes[expr {[llength $missing] ? ", none on [join $missing {, }] (no load)" : ""}]"
    return $placed
}
