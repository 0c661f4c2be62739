# Spare-cell table of the final layout

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set lines {}
set count 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set ties {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        lappend ties "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%-22s %-18s %9.3f %9.3f %-3s %s" $name [[$inst getMaster] getName] \
        [expr {$x / $micron}] [expr {$y / $micron}] [$inst getOrient] [expr {[llength $ties] ? [join $ties " "] : "-"}]]
    incr count
}
if {$count == 0} {
    utl::error FLW 790 "The layout has no spare cell."
}

set file [open $::env(HANDOFF_DIR)/cheju_mc_spares.txt w]
puts $file "# Spare cells of cheju_mc, written by flow/handoff_spares.tcl from the final layout."
puts $file "# Place is the lower-left corner in um. Each input is named with its tie net; a"
puts $file "# metal-only fix lifts an input from its tie. Outputs are open, and no spare is on"
puts $file "# a scan chain."
puts $file "# name                 cell                       x         y orient inputs"
puts $file [join $lines "\n"]
close $file
puts "Spares: $count cells"
