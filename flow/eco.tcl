# Last repairs on the routed database, timed on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source [file join [file dirname [info script]] route.tcl]
set_propagated_clock [all_clocks]

# Cut layers at the technology LEF's resistance
# The platform's estimate gives every via a tenth of it, and the database
# keeps that for extraction.
set tech [ord::get_db_tech]
set lef_file [open $::env(TECH_LEF)]
set lef [read $lef_file]
close $lef_file
foreach {layer_text name} [regexp -all -inline {\nLAYER (\S+)\n.*?\nEND \1\n} $lef] {
    if {![regexp {\n\s*TYPE\s+CUT\s*;} $layer_text] || ![regexp {\n\s*RESISTANCE\s+(\S+)\s*;} $layer_text -> resistance]} {
        continue
    }
    set layer [$tech findLayer $name]
    puts [format "ECO: %s %.1f ohm a cut, was %.1f" $name $resistance [$layer getResistance]]
    $layer setResistance $resistance
}

# Extraction at nominal capacitance, read back at each corner scaled as the
# sign-off scales it. The timer reads the wires after a round trip through
# SPEF, because it read the session's own extraction with clock latencies
# 140 ps short at the fast corner.
set capacitance_factor [dict create slow 1.12 fast 0.88]
set scale_spef [file join [file dirname [file normalize [info script]]] .. scripts scale_spef.py]
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_0_eco.spef
    foreach corner [sta::corners] {
        set name [$corner name]
        set spef $::env(RESULTS_DIR)/6_0_eco_$name.spef
        exec python3 $::scale_spef \
            --factor [dict get $::capacitance_factor $name] $::env(RESULTS_DIR)/6_0_eco.spef $spef
        read_spef -corner $name $spef
    }

    # Port delays count from the port registers' mean clock arrival on these
    # wires.
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

proc misses {} {
    dict create \
        setup [sta::worst_slack -max] \
        hold [sta::worst_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc report_misses {label found} {
    puts [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout" $label \
        {*}[dict values $found]]
}

# The pins and places of every net, to find what the repairs touched
proc net_places {block} {
    set places {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set places [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $places
}

define_process_corner -ext_model_index 0 X
extract
set before [misses]
report_misses before $before

# Routing takes some of the hold margin that the repair after the tree left
# (0.100 ns placed, 0.046 ns extracted into the SRAM address pins), so hold is
# repaired here again up to ECO_HOLD_MARGIN, not only up to zero.
set block [ord::get_db_block]
if {[dict get $before setup] >= 0.0 && [dict get $before hold] >= $::env(ECO_HOLD_MARGIN) &&
    [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] == 0} {
    puts "ECO: nothing to repair"
} else {
    set old_places [net_places $block]
    set old_masters {}
    foreach inst [$block getInsts] {
        dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }
    # Plain fill goes; decaps stay but for room for the repairs.
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental

    repair_design
    repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

    # Decaps near new and resized cells make room for them.
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {10 * $micron}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            lappend moved [$inst getBBox]
        }
    }
    set freed 0
    foreach inst [$block getInsts] {
        if {![string match decap_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach other $moved {
            if {[$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach &&
                [$box yMax] > [$other yMin] - $row_height && [$box yMin] < [$other yMax] + $row_height} {
                odb::dbInst_destroy $inst
                incr freed
                break
            }
        }
    }
    puts "ECO: [llength $moved] new or resized cells, $freed decaps removed for them"

    # Only new and resized cells may move.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name] &&
            [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires and are routed again.
    set new_places [net_places $block]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $old_places $name] && [dict get $old_places $name] eq [dict get $new_places $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract
    report_misses after [misses]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
