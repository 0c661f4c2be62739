# Extraction of a layout for the fix's own timing
#
# The layout is read from its DEF and the technology LEF, so every cut layer
# keeps the LEF's resistance and not the flow's estimate, which is a tenth of
# it (doc/plan.rst, Next layout).

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(TIMING_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TIMING_SPEF)
