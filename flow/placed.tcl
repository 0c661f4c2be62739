# After global placement: supplies, netlist and DEF for the checks that follow

source [file join [file dirname [info script]] flow_reports.tcl]

global_connect
write_supply_report 3_3_place_gp
write_constraint_report 3_3_place_gp
write_macro_report 3_3_place_gp
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
