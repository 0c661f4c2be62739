# Abstract and netlists of cheju_mc for the chip

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Netlists
# Fill cells (and well taps, which the kit does not use) carry no logic, so
# the netlist for simulation and LVS at the chip leaves them out.
set physical {}
foreach master [$block getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
    }
}
if {![llength $physical]} {
    utl::error FLW 750 "No fill cells in the final layout."
}
write_verilog $folder/cheju_mc.v
write_verilog -remove_cells $physical $folder/cheju_mc_nofill.v

# Abstract
# Pins and antenna figures come from the tool's abstract. Its obstructions
# cover whole layers, pins included, so they are drawn again: every layer
# that the block uses is closed over the whole outline except for a gap of
# one minimum spacing around each pin of that layer. The chip then reaches
# the pins from outside and routes over the block on TopMetal2 alone.
set raw $work/cheju_mc_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
set obstruction_start [string first "\n  OBS\n" $text]
set obstruction_end [string first "\n  END\nEND cheju_mc" $text]
if {$obstruction_start < 0 || $obstruction_end < 0} {
    utl::error FLW 751 "No obstructions in the abstract $raw."
}
set layers {}
foreach {line name} [regexp -all -inline -line {^    LAYER (\S+) ;$} \
        [string range $text $obstruction_start $obstruction_end]] {
    lappend layers $name
}
set layers [lsort -unique $layers]

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set obstructions "\n  OBS"
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend pins [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set closed [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[llength $pins]} {
        set closed [odb::subtractSet $closed [odb::bloatSet [odb::orSets $pins] $spacing]]
    }
    append obstructions "\n    LAYER $layer_name ;"
    foreach rect [odb::getRectangles $closed] {
        append obstructions [format "\n     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$rect xMin]) / $micron}] [expr {double([$rect yMin]) / $micron}] \
            [expr {double([$rect xMax]) / $micron}] [expr {double([$rect yMax]) / $micron}]]
    }
}

set file [open $folder/cheju_mc.lef w]
puts -nonewline $file [string range $text 0 $obstruction_start-1]
puts -nonewline $file $obstructions
puts -nonewline $file [string range $text $obstruction_end end]
close $file
puts "Abstract: [llength $layers] layers closed ([join $layers {, }]), [llength [$block getBTerms]] pins"
