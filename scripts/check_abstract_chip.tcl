# Hand-off abstract of cheju_mc routed inside a test die

proc fail {message} {
    puts "FAIL abstract chip: $message"
    exit 1
}

foreach variable {HANDOFF_LEF CHIP_DIE CHIP_DIR PLATFORM_DIR} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set lef $::env(HANDOFF_LEF)
set die_file $::env(CHIP_DIE)
set folder $::env(CHIP_DIR)
set threads [expr {[info exists ::env(CHIP_THREADS)] ? $::env(CHIP_THREADS) : 4}]
set_thread_count $threads
file mkdir $folder

# Test die
set die {}
set block_place {}
set edges {}
set crossings {}
if {[catch {open $die_file} file]} {
    fail "no test die: $file"
}
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        die { set die [lrange $line 1 end] }
        block { set block_place [lrange $line 1 end] }
        edge { dict set edges [lindex $line 1] [lrange $line 2 end] }
        across { lappend crossings [lrange $line 1 end] }
        default { fail "$die_file line $number not understood: $line" }
    }
}
close $file
if {[llength $die] != 2 || [llength $block_place] != 2 || [dict size $edges] != 4 || ![llength $crossings]} {
    fail "$die_file needs a die, a block place, four edges and at least one net across"
}

if {[catch {read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef} error]} {
    fail "the kit's technology LEF does not read: $error"
}
if {[catch {read_lef $lef} error]} {
    fail "$lef does not read: $error"
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster cheju_mc]
if {$master eq "NULL"} {
    fail "no macro cheju_mc in $lef"
}
set micron [$tech getDbUnitsPerMicron]

proc units {value} {
    expr {round($value * $::micron)}
}

proc microns {value} {
    format %.3f [expr {double($value) / $::micron}]
}

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_chip]
lassign $die die_width die_height
set die_width [units $die_width]
set die_height [units $die_height]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]

set inst [odb::dbInst_create $block $master u_cheju_mc]
set block_x [units [lindex $block_place 0]]
set block_y [units [lindex $block_place 1]]
$inst setOrient R0
$inst setLocation $block_x $block_y
$inst setPlacementStatus FIRM
set outline [odb::new_Rect $block_x $block_y \
    [expr {$block_x + [$master getWidth]}] [expr {$block_y + [$master getHeight]}]]
if {[$outline xMin] <= 0 || [$outline yMin] <= 0 || [$outline xMax] >= $die_width || [$outline yMax] >= $die_height} {
    fail "the block does not lie inside the die"
}

make_tracks
set_routing_layers -signal Metal2-TopMetal2

# Die pins
# A die pin is as wide as its layer's minimum width, four times as deep, and
# sits on the nearest track of its layer.
proc die_pin {net_name name layer_name edge position} {
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "die pin $name on $layer_name, which is no routing layer"
    }
    set pitch [$layer getPitch]
    set offset [$layer getOffset]
    set position [expr {$offset + round(([units $position] - $offset) / double($pitch)) * $pitch}]
    set width [$layer getWidth]
    set depth [expr {4 * $width}]
    switch -- $edge {
        north { set box [list [expr {$position - $width / 2}] [expr {$::die_height - $depth}] [expr {$position + $width / 2}] $::die_height] }
        south { set box [list [expr {$position - $width / 2}] 0 [expr {$position + $width / 2}] $depth] }
        west { set box [list 0 [expr {$position - $width / 2}] $depth [expr {$position + $width / 2}]] }
        east { set box [list [expr {$::die_width - $depth}] [expr {$position - $width / 2}] $::die_width [expr {$position + $width / 2}]] }
    }
    set net [$::block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    return $position
}

# Block pins by nearest edge, in order along it
set signals {}
set supplies {}
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [list [expr {$height - [$box yMax]}] north $x] [list [$box yMin] south $x] \
        [list [$box xMin] west $y] [list [expr {$width - [$box xMax]}] east $y]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] distance edge position
    dict lappend signals $edge [list $position [$mterm getName]]
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "supply pins [lsort $supplies], not VDD and VSS"
}

# Nets from the block's pins to the die's edges
set pin_count 0
foreach edge {north south west east} {
    if {![dict exists $edges $edge]} {
        fail "$die_file gives no span for the $edge edge"
    }
    if {![dict exists $signals $edge]} continue
    lassign [dict get $edges $edge] layer_name start end
    set pins [lsort -integer -index 0 [dict get $signals $edge]]
    set step [expr {[llength $pins] > 1 ? ($end - $start) / double([llength $pins] - 1) : 0.0}]
    set previous ""
    set index 0
    foreach pin $pins {
        set name [lindex $pin 1]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $name] connect $net
        set position [die_pin $name $name $layer_name $edge [expr {$start + $index * $step}]]
        if {$position eq $previous} {
            fail "two die pins on one track of the $edge edge at [microns $position] um"
        }
        set previous $position
        incr index
        incr pin_count
    }
}

# Nets across the block
foreach crossing $crossings {
    lassign $crossing name layer_name west_height east_height
    odb::dbNet_create $block $name
    die_pin $name ${name}_west $layer_name west $west_height
    die_pin $name ${name}_east $layer_name east $east_height
}
puts [format "Test die %s x %s um, block at (%s %s), %d nets to the block's pins, %d across it" \
    [microns $die_width] [microns $die_height] [microns $block_x] [microns $block_y] $pin_count [llength $crossings]]

# Routing
# The router's messages go to a log of their own as well, which is read
# back for its figures.
set route_log $folder/abstract_chip_route.log
set drc_report $folder/abstract_chip_drc.rpt
file delete $route_log $drc_report
log_begin $route_log
set stop ""
if {[catch {global_route -verbose} error]} {
    set stop "global routing stops with $error"
} elseif {[catch {detailed_route -output_drc $drc_report -verbose 1} error]} {
    set stop "detailed routing stops with $error"
}
log_end
if {$stop ne ""} {
    fail "$stop, see $route_log"
}
write_def $folder/abstract_chip.def

proc read_report {path} {
    if {![file exists $path]} {
        fail "the router wrote no report $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

# Router's figures
set routed_nets ""
set final_violations ""
set route_length ""
set route_vias ""
set complete 0
foreach line [read_report $route_log] {
    regexp {^\[INFO GRT-0014\] Routed nets: (\d+)$} $line -> routed_nets
    regexp {^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$} $line -> final_violations
    regexp {^Total wire length = (\d+) um\.$} $line -> route_length
    regexp {^Total number of vias = (\d+)\.$} $line -> route_vias
    if {[regexp {^\[INFO DRT-0198\] Complete detail routing\.$} $line]} {
        set complete 1
    }
}
if {!$complete || $routed_nets eq "" || $final_violations eq "" || $route_length eq "" || $route_vias eq ""} {
    fail "the router's log $route_log lacks its closing figures (nets routed, violations, wire length, vias)"
}
set nets [llength [$block getNets]]
if {$routed_nets != $nets} {
    fail "the global router routed $routed_nets of $nets nets"
}

# Router's DRC report
# Each violation is a type line followed by its sources and its box.
set violations 0
set first_violation ""
foreach line [read_report $drc_report] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        incr violations
        if {$violations == 1} {
            set first_violation $type
        }
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        if {$violations == 1} {
            append first_violation " of $sources"
        }
    } elseif {[regexp {^\s+bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(.*\) on Layer (\S+)$} $line -> x y layer_name]} {
        if {$violations == 1} {
            append first_violation " on $layer_name at ($x $y)"
        }
    } else {
        fail "line not understood in $drc_report: $line"
    }
}
if {$violations != $final_violations} {
    fail "the router's log counts $final_violations violations and its report $drc_report $violations"
}
if {$violations} {
    fail "the router reports $violations violations, the first a $first_violation"
}

# Router's own account of unrouted nets
set routed_log $folder/abstract_chip_routed.log
file delete $routed_log
log_begin $routed_log
set routed [design_is_routed -verbose]
log_end
set unrouted {}
foreach line [read_report $routed_log] {
    if {[string trim $line] eq "" || [string match "generated-by:*" $line]} continue
    if {[regexp {^\[WARNING ODB-0232\] Net (\S+) is not routed\.$} $line -> name]} {
        lappend unrouted "$name (no wire)"
    } elseif {[regexp {^\[WARNING ODB-9630\] Net (\S+) is open: (.*)\.$} $line -> name reason]} {
        lappend unrouted "$name ($reason)"
    } else {
        fail "line not understood in $routed_log: $line"
    }
}
if {!$routed || [llength $unrouted]} {
    fail "the router reports [llength $unrouted] nets unrouted or open, first [lindex $unrouted 0]"
}

# Connections traced through the wires
# Every shape of a net's wire is a node. Shapes on one layer that touch or
# overlap are joined, and so are the layers of one via. A net passes when one
# group touches a pin shape of each of its terminals.
proc find {node} {
    while {$::parent($node) != $node} {
        set ::parent($node) $::parent($::parent($node))
        set node $::parent($node)
    }
    return $node
}

proc join_nodes {first second} {
    set ::parent([find $first]) [find $second]
}

proc touch {first second} {
    lassign $first layer_a xl_a yl_a xh_a yh_a
    lassign $second layer_b xl_b yl_b xh_b yh_b
    expr {$layer_a eq $layer_b && $xl_a <= $xh_b && $xl_b <= $xh_a && $yl_a <= $yh_b && $yl_b <= $yh_a}
}

proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set bounds [$via getBBox]
    set dx [expr {[$shape xMin] - [$bounds xMin]}]
    set dy [expr {[$shape yMin] - [$bounds yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

set pin_area {}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_area [odb::newSetFromRect [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
                [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
        }
    }
}
# Below TopMetal2 a wire may enter the block only at a signal pin, and no
# further than 1 um past it.
set pin_reach [odb::bloatSet [odb::orSets $pin_area] [units 1.0]]
set interior [odb::newSetFromRect [expr {[$outline xMin] + 1}] [expr {[$outline yMin] + 1}] \
    [expr {[$outline xMax] - 1}] [expr {[$outline yMax] - 1}]]

set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set via_count 0
set traced 0
foreach net [$block getNets] {
    set name [$net getName]
    array unset ::parent
    set nodes {}
    set terminals {}
    foreach iterm [$net getITerms] {
        set node {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend node [list [[$box getTechLayer] getName] [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
                    [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
            }
        }
        lappend terminals [list "pin [[$iterm getMTerm] getName] of the block" $node]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set node {}
            foreach box [$bpin getBoxes] {
                lappend node [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend terminals [list "die pin at ([microns [[$bpin getBBox] xMin]] [microns [[$bpin getBBox] yMin]])" $node]
        }
    }
    if {[llength $terminals] < 2} {
        fail "net $name has [llength $terminals] terminal"
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net $name has no wire"
    }
    set crossing_layer {}
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lappend shapes [via_boxes $shape]
                incr via_count
            } else {
                lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    foreach boxes $shapes {
        foreach box $boxes {
            lassign $box layer_name xl yl xh yh
            set inside [odb::andSet [odb::newSetFromRect $xl $yl $xh $yh] $interior]
            if {$layer_name eq "TopMetal2"} {
                lappend crossing_layer {*}[odb::getRectangles $inside]
            } else {
                set stray [odb::getRectangles [odb::subtractSet $inside $pin_reach]]
                if {[llength $stray]} {
                    set rect [lindex $stray 0]
                    fail "net $name is wired inside the block on $layer_name at ([microns [$rect xMin]] [microns [$rect yMin]])"
                }
            }
        }
        set first [llength $nodes]
        foreach box $boxes {
            set ::parent([llength $nodes]) [llength $nodes]
            lappend nodes $box
        }
        for {set index [expr {$first + 1}]} {$index < [llength $nodes]} {incr index} {
            join_nodes $first $index
        }
    }

    for {set first 0} {$first < [llength $nodes]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
            if {[touch [lindex $nodes $first] [lindex $nodes $second]]} {
                join_nodes $first $second
            }
        }
    }
    set groups {}
    foreach terminal $terminals {
        lassign $terminal description boxes
        set reached {}
        for {set index 0} {$index < [llength $nodes]} {incr index} {
            foreach box $boxes {
                if {[touch $box [lindex $nodes $index]]} {
                    lappend reached [find $index]
                }
            }
        }
        if {![llength $reached]} {
            fail "net $name: no wire reaches its $description"
        }
        lappend groups [lsort -unique $reached]
    }
    set common [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
        set shared {}
        foreach root $common {
            if {$root in $group} {
                lappend shared $root
            }
        }
        set common $shared
    }
    if {![llength $common]} {
        fail "net $name is open: its wires do not join its [llength $terminals] terminals"
    }

    # A net across must pass over the block on TopMetal2 from its west side to
    # its east side, not around it.
    if {![llength [$net getITerms]]} {
        set reach [$outline xMin]
        foreach rect [lsort -integer -index 0 [lmap rect $crossing_layer {list [$rect xMin] [$rect xMax]}]] {
            lassign $rect xl xh
            if {$xl <= $reach + 1 && $xh > $reach} {
                set reach $xh
            }
        }
        if {$reach < [$outline xMax] - 1} {
            fail "net $name does not cross the block on TopMetal2"
        }
    }
    incr traced
}
if {$via_count != $route_vias} {
    fail "the wires hold $via_count vias, but the router counts $route_vias"
}

# Supply pins stay as the abstract gives them
foreach name $supplies {
    if {[[$inst findITerm $name] getNet] ne "NULL"} {
        fail "supply pin $name of the block is connected"
    }
}

# Antennas
# The test die has no rows, so the router can place no diodes, and every
# input must bring its own diode area in the abstract.
set antenna_report $folder/abstract_chip_antenna.rpt
file delete $antenna_report
set antenna_nets [check_antennas -report_file $antenna_report]
if {![file exists $antenna_report] || ![string is integer -strict $antenna_nets]} {
    fail "the antenna check wrote no report $antenna_report"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets over the antenna ratio at the block's pins ($antenna_report)"
}

puts [format "PASS abstract chip: %d nets (%d to the block's pins, %d across it on TopMetal2) routed with 0 violations and traced pin to pin, %d um and %d vias as the router counts them, %d nets over the antenna ratio" \
    $traced $pin_count [llength $crossings] $route_length $route_vias $antenna_nets]
