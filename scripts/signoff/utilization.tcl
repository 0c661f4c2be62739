# Utilization of cheju_mc from a DEF

set platform $::env(PLATFORM_DIR)
set stage $::env(UTILIZATION_STAGE)
set least $::env(UTILIZATION_MIN)
set most $::env(UTILIZATION_MAX)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(UTILIZATION_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
    puts "FAIL utilization $stage: $::env(UTILIZATION_DEF) has no core rows"
    exit 1
}

proc master_area {master} {
    global micron
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Placed cells, fill aside
set placed_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [master_area $master]}]
    incr placed_cells
}
set placed [expr {100.0 * $placed_area / $core_area}]
set outline [format "core %.1f x %.1f um" $core_width $core_height]

if {$stage eq "floorplan"} {
    # The floorplan sized the core from the synthesized netlist, before scan
    # flops replaced its registers.
    set db [ord::get_db]
    set netlist [open $::env(UTILIZATION_NETLIST)]
    set text [read $netlist]
    close $netlist
    set area 0.0
    set count 0
    foreach {line name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $text] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            puts "FAIL utilization $stage: $name of the netlist is in no LEF"
            exit 1
        }
        set area [expr {$area + [master_area $master]}]
        incr count
    }
    if {$count == 0} {
        puts "FAIL utilization $stage: no cells in $::env(UTILIZATION_NETLIST)"
        exit 1
    }
    set starting [expr {100.0 * $area / $core_area}]
    puts [format "note: the placed design in %s fills %.1f%% of the core with %d cells" \
              $::env(UTILIZATION_DEF) $placed $placed_cells]
    set ok [expr {$starting >= $least && $starting <= $most}]
    puts [format "%s utilization floorplan: %.1f%% of the %s for %d synthesized cells and SRAMs, %g to %g%% wanted" \
              [expr {$ok ? "PASS" : "FAIL"}] $starting $outline $count $least $most]
} else {
    set ok [expr {$placed >= $least && $placed <= $most}]
    puts [format "%s utilization %s: %.1f%% of the %s for %d cells and SRAMs, %g to %g%% wanted" \
              [expr {$ok ? "PASS" : "FAIL"}] $stage $placed $outline $placed_cells $least $most]
}
exit [expr {!$ok}]
