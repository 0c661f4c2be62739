# Patched layout into the flow's final steps, with its antenna check

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PATCH_DEF)

# Rerouted nets are longer than before, and no diode may be added
set violations [check_antennas -report_file $::env(PATCH_DIR)/antenna.rpt]
if {$violations != 0} {
    utl::error FLW 806 "Patch: $violations nets break the antenna rules."
}
write_db $::env(PATCH_RESULTS)/6_1_fill.odb
