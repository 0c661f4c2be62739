# Scan chains of the final layout in shift order, traced from each scan_in

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Scan inputs and output ports that a net reaches through buffers, delay
# cells and inverters, each with the number of inversions on its way. A flop
# on a port path drives that port besides the next scan input.
proc reached {net} {
    set flops {}
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [list $inst $inversions]
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                set step 0
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [$inst findITerm Y]
                set step 1
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return [list $flops $ports]
}

# Clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

set lines {}
set total 0
for {set chain 0} {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set output "scan_out\[$chain\]"
    set net [$input getNet]
    set flops {}
    set entries {}
    while 1 {
        lassign [reached $net] loads ports
        set names [lmap port $ports { lindex $port 0 }]
        if {$output in $names && ![llength $loads]} {
            set inversions [lindex $ports [lsearch -exact $names $output] 1]
            lappend entries [list $output $inversions]
            break
        }
        if {$output in $names || [llength $loads] != 1} {
            utl::error FLW 760 "Chain $chain branches or ends after [llength $flops] flops:\
                [llength $loads] scan inputs and the ports [join $names {, }] follow."
        }
        lassign [lindex $loads 0] flop inversions
        lappend flops $flop
        lappend entries [list [string map {\\ {}} [$flop getName]] $inversions]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 762 "Scan flop [$flop getName] of chain $chain drives nothing."
        }
    }

    set clocks [lsort -unique [lmap flop $flops { clock_port [$flop findITerm CLK] }]]
    lappend lines "chain $chain [join $clocks ,] [llength $flops]"
    foreach entry $entries {
        lassign $entry name inversions
        lappend lines [expr {$inversions % 2 ? "    $name inverted" : "    $name"}]
    }
    incr total [llength $flops]
}

set file [open $::env(HANDOFF_DIR)/cheju_mc_scan.txt w]
puts $file "# Scan chains of cheju_mc in shift order. Each chain line gives its clock and"
puts $file "# length, and its flops follow from the one at scan_in to scan_out. A flop or"
puts $file "# port marked inverted takes the complement of the bit before it. A spare"
puts $file "# flop (spare_c*_flop) is on a chain only where a metal-only fix uses it;"
puts $file "# cheju_mc_spares.txt lists them all."
puts $file [join $lines "\n"]
close $file
puts "Scan: $chain chains, $total flops"
