# Fixed layout into the flow's final steps, with its antenna check

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(METAL_DEF)

# Rerouted nets are longer than before, and no diode may be added
set violations [check_antennas -report_file $::env(METAL_DIR)/antenna.rpt]
if {$violations != 0} {
    utl::error FLW 806 "Fix: $violations nets break the antenna rules."
}
write_db $::env(METAL_RESULTS)/6_1_fill.odb
