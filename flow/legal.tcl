# After detailed placement: supplies, worst paths and DEF

source [file join [file dirname [info script]] flow_reports.tcl]

global_connect

# The clock tree builder stops at untouchable flops, so the tap registers are
# released now that the rows are legal. Their read-data nets stay untouched.
# Spares stay fixed and untouchable.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}
write_supply_report 3_5_place_dp 1
write_constraint_report 3_5_place_dp
write_macro_report 3_5_place_dp
write_worst_paths 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
