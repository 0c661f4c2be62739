r04_eco: ECO stage and the first timing sign-off
================================================

``flow/eco.tcl`` takes the finished database, extracts its wires and repairs
what still misses: setup, hold, slew, capacitance and fanout. Only new and
resized cells may move, and the nets whose pins changed or moved lose their
wires and are routed again. On its first run it read:

::

    ECO before: setup 1.166 ns, hold -0.578 ns, 0 slew, 0 capacitance, 0 fanout
    u_window_next.u_bank_r0_w0.u_sram/A_DIN[12]  hold, slow corner  -0.578

It added hold buffers on the SRAM inputs, routed 1,665 nets again and ended
with setup +1.030 ns and hold +0.070 ns. The sign-off timing checks
(``make signoff-slack``) then gave:

::

    PASS  slack        39 of 39 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[1], scan_out[5], scan_out[6], scan_out[7]
    PASS  clocks       16 of 16 items passed
    port_skew/func/slow_1p08V_125C/clk_core  0.432 ns (at most 0.5),
            u_window_next.tap_r1_w0[31]$_DFF_P_/CLK at 2.99, mean 2.558

Five scan chains end on tap registers, which were untouchable when the ports
got their buffers, so their scan outputs came straight from a flop.
``flow/repair.tcl`` now buffers every output port that a register drives,
after the tree. The same taps are port registers, which is why their useful
skew came to 0.43 ns of the 0.5 ns port-skew bound, and ``r02_cts`` lowered it.

The hold miss that the ECO repaired was not real. Timed on the same
extraction written to SPEF and read back, the finished database had hold
+0.034 ns and setup +0.842 ns. In the session of its own extraction the
timer took the clock latencies about 140 ps short at the fast corner. The
ECO now times its extraction through SPEF, so it repairs only real misses.

========================= ============== ============== =============
slow setup, fast hold     finished       ECO, first     sign-off of
                          database       version        that ECO
========================= ============== ============== =============
setup WNS                 +0.842 ns      +1.030 ns      +0.830 ns
hold WNS                  +0.034 ns      +0.070 ns      +0.014 ns
========================= ============== ============== =============

The first two columns come from the flow's own extraction, nominal RC at both
corners. Sign-off extracts with max RC at the slow corner and min RC at the
fast one.
