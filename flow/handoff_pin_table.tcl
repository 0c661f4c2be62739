# Signal pins of a DEF in their order along each edge, as reStructuredText tables
#
#     tclsh flow/handoff_pin_table.tcl build/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def

set columns 4
set file [open [lindex $argv 0]]
set pins {}
set name ""
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line all width height]} continue
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line all micron]} continue
    if {[string match "END PINS*" $line]} break
    if {[regexp {^    - (\S+) .*\+ USE SIGNAL} $line all name]} continue
    if {[regexp {^    - } $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) } $line all layer]} {
        dict set pins $name layer $layer
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)} $line all x y]} {
        dict set pins $name x $x
        dict set pins $name y $y
    }
}
close $file
if {![info exists width] || ![dict size $pins]} {
    puts stderr "no die area or no signal pins in [lindex $argv 0]"
    exit 1
}

# Edges, north and south from west to east, west and east from south to north
set edges {north {} west {} east {} south {}}
dict for {name pin} $pins {
    set x [dict get $pin x]
    set y [dict get $pin y]
    set layer [dict get $pin layer]
    if {$y >= $height - $micron} {
        dict lappend edges north [list $x $name $layer]
    } elseif {$y <= $micron} {
        dict lappend edges south [list $x $name $layer]
    } elseif {$x <= $micron} {
        dict lappend edges west [list $y $name $layer]
    } else {
        dict lappend edges east [list $y $name $layer]
    }
}

proc rule {columns} {
    return [string trimright [string repeat "======== ======================== " $columns]]
}

dict for {edge list} $edges {
    set list [lsort -integer -index 0 $list]
    set layers [lsort -unique [lmap pin $list { lindex $pin 2 }]]
    set direction [expr {$edge in {north south} ? "west to east" : "south to north"}]
    puts "[string totitle $edge] edge, [llength $list] pins on [join $layers {, }], from $direction:"
    puts ""
    puts [rule $columns]
    puts [string trimright [string repeat "um       pin                      " $columns]]
    puts [rule $columns]
    set rows [expr {([llength $list] + $columns - 1) / $columns}]
    for {set row 0} {$row < $rows} {incr row} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set index [expr {$column * $rows + $row}]
            if {$index >= [llength $list]} break
            lassign [lindex $list $index] position name
            append line [format "%-8.2f %-24s " [expr {double($position) / $micron}] "``$name``"]
        }
        puts [string trimright $line]
    }
    puts [rule $columns]
    puts ""
}
