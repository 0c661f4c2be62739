# Power of one activity window at the typical corner

set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# Layout and libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_views/lib/${sram}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Report
set report $::env(POWER_REPORT)
set out [open $report w]
puts $out "Window: $::env(POWER_WINDOW)"
puts $out "Design: $::env(POWER_DEF)"
puts $out "Activity: $::env(POWER_SAIF)"
puts $out "Corner: typical, 1.20 V, 25 C"
puts $out "Parasitics: $parasitics"
puts $out ""
puts $out "Pins annotated from the activity"
close $out
report_activity_annotation >> $report
set out [open $report a]
puts $out ""
close $out
report_power -digits 6 >> $report

set macros [get_cells -filter "ref_name == $sram"]
set out [open $report a]
puts $out ""
puts $out "SRAM instances, reported apart from the standard cells"
close $out
report_power -instances $macros -digits 6 >> $report
