# Supply connections after the grid, for the flow's own checks

source [file join [file dirname [info script]] flow_reports.tcl]
write_supply_report 2_4_floorplan_pdn
