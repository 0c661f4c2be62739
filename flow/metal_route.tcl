# Metal-only fix on release 2.0's routed layout: reconnect the spares and route
# only the nets whose pins change
#
# The router rips up and reroutes neighbours of what it routes, whatever their
# wire type, so every other net is turned into a special net here, its wires
# into fixed shapes. This session's layout serves only to route the fix; the
# changed nets are spliced into release 2.0's DEF afterwards.

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(METAL_BASE_DEF)

# The fix: instance, function, then pin=net pairs
set fix_cells {}
set file [open [file join [file dirname [info script]] metal_gates.txt]]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lappend fix_cells [list [lindex $words 0] [lmap pair [lrange $words 2 end] { split $pair = }]]
}
close $file

set block [ord::get_db_block]
set changed {}

proc fix_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match handover_* $name]} {
            utl::error FLW 804 "Fix: no net $name in the layout."
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc move_pin {block inst_name pin net_name} {
    upvar changed changed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 800 "Fix: no instance $inst_name."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 801 "Fix: $inst_name has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend changed [$old getName]
        $iterm disconnect
    }
    set net [fix_net $block $net_name]
    $iterm connect $net
    lappend changed $net_name
}

# Spares lifted from their ties and the design's pins moved onto the fix
foreach cell $fix_cells {
    lassign $cell inst_name pins
    foreach pin $pins {
        if {[llength $pin] != 2} {
            utl::error FLW 802 "Fix: $inst_name has a pin that is not pin=net: $pin."
        }
        move_pin $block $inst_name {*}$pin
    }
}
set changed [lsort -unique $changed]

# A tie left with no load keeps its net, which then has no wiring
set routed {}
set emptied {}
foreach name $changed {
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        lappend emptied $name
    } else {
        lappend routed $name
    }
}
puts "Fix: [llength $routed] nets to route, [llength $emptied] left without load"

# Every other net's wires become fixed shapes of a special net
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[$net getName] in $changed} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Fix: $held nets held as fixed shapes"

# The fix routes below Metal5, so Metal5 and every layer above stay as they are
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1 \
    -output_drc $::env(METAL_DIR)/metal_route_drc.rpt

foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 805 "Fix: $name was not routed."
    }
}

# Held nets go back to plain nets without wires, so the DEF holds the fix alone
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(METAL_DIR)/metal_route.def
set file [open $::env(METAL_DIR)/metal_nets.txt w]
puts $file "# routed"
puts $file [join $routed \n]
puts $file "# emptied"
puts $file [join $emptied \n]
close $file
