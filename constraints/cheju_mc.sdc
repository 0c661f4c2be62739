# Cheju-MC constraints for the modes func and shift, and for synthesis and the
# layout flow

# Mode
# The flow runs with no mode set and uses the functional clocks with scan_en
# free. Synthesis runs in mode synthesis, which is the flow's but for the
# resets (see Resets).
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow synthesis}} {
    error "cheju_mc.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 40.0
} elseif {[info exists core_period_func]} {
    set core_period $core_period_func
} else {
    set core_period 6.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {$mode eq "synthesis"} {
    # Synthesis sees ideal clocks. The built tree's late derate on the
    # branches that launch and capture do not share, and its skew, take
    # about 0.3 ns more of the cycle at the slow corner, so synthesis builds
    # the sums and their carry networks for that much less.
    set_clock_uncertainty -setup 0.51 [get_clocks clk_core]
} else {
    set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Test controls
if {$mode eq "shift"} {
    # Every chain shifts.
    set_case_analysis 1 [get_ports scan_en]
    # The resets bypass their synchronizers, so they come straight from the pins.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Scan muxes and clock-gate test enables stay in operation.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set fill_outputs [get_ports {fill_prev_ready fill_next_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $fill_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

proc set_port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

if {$mode eq "shift"} {
    set node_budget 16.0
    set fill_budget 16.0
    set pixel_budget 16.0
    set scan_budget 16.0
} else {
    set node_budget 2.9
    set fill_budget 3.9
    set pixel_budget 3.2
    # Scan ports carry no data in operation. We hold them to half a core
    # period so that their paths stay short beside the port registers.
    set scan_budget [expr {$core_period / 2.0}]
}

# Node vector link
set_port_budget $core_outside $node_budget \
    [get_ports {node_valid node_data[*]}] [get_ports node_ready]

# Fill links
set_port_budget $core_outside $fill_budget \
    [get_ports {fill_prev_valid fill_prev_data[*] fill_next_valid fill_next_data[*]}] \
    $fill_outputs

# Pixel link
set_port_budget $core_outside $pixel_budget \
    [get_ports pix_ready] [get_ports {pix_valid pix_data[*] pix_pos[*]}]

# Settings ring
set_port_budget $ring_outside 16.0 \
    [get_ports {ring_in ring_shift ring_update}] [get_ports ring_out]

# Memory self-test, the same budget in both modes
set_port_budget $ring_outside 16.0 \
    [get_ports mbist_start] [get_ports {mbist_done mbist_fail}]

# The SRAMs' A_BIST_EN and B_BIST_EN pins have no timing arc in the kit's
# Liberty, so nothing here times them. The sequencer changes them only with
# both ports idle in the cycles before and after, and the testbench asserts
# that. Every other BIST pin is timed against its port's clock, which the BIST
# clock pin shares.

# Scan chains, eight on clk_core and one on clk_ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_port_budget $core_outside $scan_budget $core_scan_inputs $core_scan_outputs
set_port_budget $ring_outside $scan_budget [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]

# The flow leaves scan_en free, so that the shift paths get hold repair, and
# gives it a whole core period, so that it gets a buffer tree without
# competing with the functional paths.
if {$mode in {flow synthesis}} {
    set_port_budget $core_outside 0.0 [get_ports scan_en] {}
}

# Resets
set resets [get_ports {rst_core_n rst_ring_n}]
# Both resets are asynchronous and released through two-stage synchronizers,
# or taken straight from the pins under test_mode. We bound their wires to one
# core period so that a release reaches every register within a cycle.
if {$mode eq "synthesis"} {
    # Synthesis turns a register's enable into a clock gate only where it can
    # time the register's asynchronous clear. The clears pass the scan bypass
    # multiplexer, so synthesis times the resets and test_mode as inputs at the
    # start of their clock's cycle: the same one-period bound, with no
    # exception on the clear paths.
    set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n test_mode}]
    set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
} else {
    set_max_delay $core_period -ignore_clock_latency -from $resets
}
# A reset is asserted without regard to any clock edge, so it has no hold check.
set_false_path -hold -from $resets

# Settings hand-over and memory self-test
# The hold register reaches the core through a request and acknowledge
# handshake whose toggles are synchronized on each side. The self-test's start
# request and its done cross the same way, as levels through two-stage
# synchronizers, and its fail is copied on the ring side only at the edge where
# the synchronized done rises, while the core holds it still. We bound every
# crossing to one core period so that the data settle well before the
# synchronized control loads them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
