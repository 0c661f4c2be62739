# Floorplan checks and scan flops, after the core is sized

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]
puts [format "Floorplan: core %.1f x %.1f um, die %.1f x %.1f um" $core_width $core_height \
    [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]

# The SRAM columns and the spine between them must fit across the core.
set sram_width 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_width [expr {max($sram_width, [[$inst getMaster] getWidth] / double($micron))}]
    }
}
if {$core_width < 2 * $sram_width + 200.0} {
    utl::error FLW 700 "The core is $core_width um wide, too narrow for two SRAM columns and the spine."
}

source [file join [file dirname [info script]] scan_swap.tcl]
