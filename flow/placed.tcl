# After global placement: clock gates at their registers and a buffer on each
# input, then supplies, netlist and DEF for the checks that follow

source [file join [file dirname [info script]] flow_reports.tcl]
source [file join [file dirname [info script]] gate_groups.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

place_gates [ord::get_db_block]
buffer_bare_inputs [ord::get_db_block]

global_connect
write_supply_report 3_3_place_gp
write_constraint_report 3_3_place_gp
write_macro_report 3_3_place_gp
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
