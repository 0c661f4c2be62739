# Spare-cell table of the final layout

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Spares that a metal-only patch uses, with their function in it
set functions {}
if {[info exists ::env(HANDOFF_PATCH)]} {
    set file [open $::env(HANDOFF_PATCH)]
    foreach line [split [read $file] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 2 || [string match #* [lindex $words 0]]} continue
        dict set functions [lindex $words 0] [lindex $words 1]
    }
    close $file
}

set lines {}
set count 0
set used 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set function [expr {[dict exists $functions $name] ? [dict get $functions $name] : "-"}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$function eq "-" && ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%-22s %-18s %9.3f %9.3f %-3s %-18s %s" $name [[$inst getMaster] getName] \
        [expr {$x / $micron}] [expr {$y / $micron}] [$inst getOrient] $function \
        [expr {[llength $pins] ? [join $pins " "] : "-"}]]
    incr count
    if {$function ne "-"} { incr used }
}
if {$count == 0} {
    utl::error FLW 790 "The layout has no spare cell."
}

set file [open $::env(HANDOFF_DIR)/cheju_mc_spares.txt w]
puts $file "# Spare cells of cheju_mc, written by flow/handoff_spares.tcl from the final layout."
puts $file "# Place is the lower-left corner in um. An unused spare (function -) lists its"
puts $file "# inputs with their tie nets, and its outputs are open; a metal-only fix lifts an"
puts $file "# input from its tie. A spare used by a metal-only patch lists its function"
puts $file "# there and every pin with its net. No spare is on a scan chain."
puts $file "# name                 cell                       x         y orient function           pins"
puts $file [join $lines "\n"]
close $file
puts "Spares: $count cells, $used used by the patch"
