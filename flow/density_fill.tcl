# Metal fill of the routed block by the flow's density fill, for the filled
# copy of make density-filled-flow. It writes the fill shapes as a list, one
# line a shape (layer, then the box in database units), and changes no
# database of the flow.

set started [clock milliseconds]

foreach lef $::env(FILL_LEF) {
    read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
if {[llength [$block getFills]] != 0} {
    puts "FAIL fill list: the block holds fill before the run"
    exit 1
}

density_fill -rules $::env(FILL_RULES)

set fills [$block getFills]
if {[llength $fills] == 0} {
    puts "FAIL fill list: the density fill placed no shape"
    exit 1
}

set counts [dict create]
set list [open $::env(FILL_LIST) w]
puts $list "# dbu [$block getDbUnitsPerMicron]"
foreach fill $fills {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    puts $list "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr counts $layer
}
close $list

dict for {layer count} $counts {
    puts [format "%-10s %8d fill shapes" $layer $count]
}
puts [format "fill list: %d shapes in %.1f s" [llength $fills] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
