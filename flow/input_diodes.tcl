# An antenna diode beside the first cell of every input
#
# The chip's wire to an input then needs no diode of its own, and the abstract
# gives each input the diode's area. The diodes are fixed before global
# routing, and joined to the supplies with the other cells.

proc place_input_diodes {block} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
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

        # The load nearest the pin is its input buffer, or the clock tree's root.
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest ""
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                                abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [$iterm getInst]
                set nearest_distance $distance
            }
        }

        set diode [odb::dbInst_create $block $master input_diode_[regsub -all {[^A-Za-z0-9]+} $name _]]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$nearest getLocation]
        $diode setPlacementStatus PLACED
        lappend placed $diode
    }
    global_connect
    puts "Ports: [llength $placed] input diodes[expr {[llength $missing] ? ", none on [join $missing {, }] (no load)" : ""}]"
    return $placed
}
