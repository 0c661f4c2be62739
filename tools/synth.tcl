# gatesyn script for cheju_mc, run by tools.mk with its settings in the environment

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# We leave sg13g2_slgcp_1 free although the platform bars it, because it is
# the kit's only clock gate with a test enable.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Sources
read_rtl -top $top -parameter NODE_FIFO_QUADS=$::env(NODE_FIFO_QUADS) {*}$::env(RTL_FILES)

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# The gates that the RTL instantiates stay, also one that is always enabled.
# Every other register that holds under an enable gets a gate in place of its
# hold multiplexer: at least 3 bits share a gate, since a closed gate draws
# about 70% of an idle flop's clock power, and at most 8, the cells' fan-out
# limit, which binds clock nets too (doc/plan.rst, Register clock gates).
# Gates that were open in about 98% of the workload's cycles and drew more
# than they saved in release 1.1 are left out; their registers keep the hold
# multiplexer (scripts/gate_activity.py).
source [file join [file dirname [info script]] ungated_registers.tcl]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 3 -max_bits 8 -except $ungated_registers
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/cheju_mc.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt

# Cell count, and logic cells without buffers and ties
set counts [open $out/cells.rpt]
set total 0
set logic 0
set registers 0
while {[gets $counts line] >= 0} {
    if {[llength $line] != 3 || ![regexp {^(sg13g2_|RM_)} [lindex $line 2]]} continue
    lassign $line count area cell
    incr total $count
    if {![regexp {_(buf|tiehi|tielo)(_|$)} $cell]} {
        incr logic $count
    }
    if {[regexp {_s?dfr} $cell]} {
        incr registers $count
    }
}
close $counts
set summary [open $out/summary.rpt w]
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "registers $registers"
close $summary
puts "Cells: $total, $logic without buffers and ties, $registers registers"
