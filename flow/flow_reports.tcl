# Reports that the flow's own checks read, in build/flow/reports

proc flow_report_file {name} {
    file mkdir $::env(FLOW_REPORTS)
    return [file join $::env(FLOW_REPORTS) $name]
}

proc write_lines {name lines} {
    set channel [open [flow_report_file $name] w]
    puts $channel [join $lines \n]
    close $channel
}

proc write_supply_report {stage {placed 0}} {
    set block [ord::get_db_block]
    set lines {}
    set missing 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr missing
                lappend lines "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        # Before detailed placement the cells sit off their rows, so only
        # the grid and the macros' pins are checked.
        set options [expr {$placed ? {} : {-floorplanning}}]
        set error_file [flow_report_file ${stage}_${name}_grid.rpt]
        set connected [expr {![catch {check_power_grid -net $name -error_file $error_file {*}$options}]}]
        lappend lines "net $name pins [llength [$net getBTerms]] connected $connected"
    }
    lappend lines "unconnected_supply_pins $missing"
    write_lines ${stage}_supply.rpt $lines
}

proc write_constraint_report {stage} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set lines [split [string trim $text] \n]
    set count 0
    foreach line $lines {
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> found]} {
            set count $found
        }
    }

    # The spare flops' clocks are tied off, so their pins are listed apart.
    set kept {}
    set unclocked {}
    set spares 0
    set listing 0
    foreach line $lines {
        if {[regexp {There (?:is|are) \d+ unclocked register} $line]} {
            set listing 1
            continue
        }
        if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
            if {[string match spare_* $pin]} {
                incr spares
            } else {
                lappend unclocked $line
            }
            continue
        }
        set listing 0
        lappend kept $line
    }
    if {[llength $unclocked]} {
        set kept [list "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}$unclocked {*}$kept]
    }
    lappend kept "unconstrained_endpoints $count" "spare_clock_pins_tied $spares"
    write_lines ${stage}_constraints.rpt $kept
}

proc write_macro_report {stage} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set lines {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "status [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        set place [format "%.3f %.3f %s" [expr {[$box xMin] / double($micron)}] \
            [expr {[$box yMin] / double($micron)}] [$inst getOrient]]
        if {[llength $faults]} {
            lappend lines "illegal $name $place: [join $faults {, }]"
        } else {
            lappend lines "legal $name $place"
        }
    }
    write_lines ${stage}_macros.rpt $lines
}

proc write_worst_paths {stage} {
    set name [flow_report_file ${stage}_worst_paths.rpt]
    report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 \
        -fields {slew cap fanout} > $name
    report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 >> $name
    report_worst_slack -max -digits 3 >> $name
    report_tns -max -digits 3 >> $name
    report_worst_slack -min -digits 3 >> $name
}
