r28_signoff: the whole sign-off of the 166.7 MHz layout
=========================================================

The layout of commit ``1d73117`` (``r27_fill``; final DEF SHA-256
``a6f9af40...``) went through ``signoff run signoff/cheju_mc.toml
--record``, which wrote ``runs/signoff.csv`` again, then ``make
check-own``, ``make handoff`` and the path tables. Everything passed. The
sign-off (excerpt):

::

    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       3 of 3 items passed
    PASS  power        4 of 4 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 222 s
            note: survivor 2 (all): rtl/settings_ring.sv:83: u_settings_ring.hold[13] inverted in 'end else if (start_waiting) begin', ...
            note: survivor 21 (all): rtl/synchronizer.sv:14: u_settings_ring.u_acknowledge_sync.stage2 is never reset
            note: survivor 24 (all): rtl/interpolator.sv:329: u_interpolator.pair_fits is never reset
    PASS  lvs          10 of 10 items passed, 515 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 184 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[10], ...)
    PASS  routing      6 of 6 items passed, 682 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 96 s
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: rebuilt, levels, record

Timing, in ns:

==================== ========= ========= ========= ========= ========= =========
mode                 setup     setup     setup     hold      hold      hold
                     slow      typical   fast      slow      typical   fast
==================== ========= ========= ========= ========= ========= =========
``func``             +0.208    +0.843    +1.194    +0.380    +0.218    +0.123
``shift``            +19.564   +20.952   +21.704   +0.380    +0.218    +0.123
==================== ========= ========= ========= ========= ========= =========

Port skew 0.089 ns, clock slew at the typical corner 74 ps. Paths by class
(``make paths-final``, on the sign-off's extraction), in ns:

==================== ======== ======== =======================================
class                setup,   hold,    worst setup endpoint
                     slow     fast
==================== ======== ======== =======================================
SRAM read            +0.375   +1.597   ``u_window_next.tap_r0_w1[23]``
tap-to-filter hop    +2.293   +0.381   ``u_filter_next.bottom_right[14]``
lane stepper         +0.264   +0.154   ``g_stepper[2]`` ``value1[22]``
issue loop and stall +0.871   +0.156   ``g_stepper[1]`` ``value1[18]``
gate enables         +0.193   +0.190   ``clockgate$_344``, from ``fill_prev_valid``
SRAM inputs          +2.253   +0.136   ``u_window_next.u_bank_r1_w0`` ``A_MEN``
fill inputs          +0.193   +0.178   the same gate
fill outputs         +0.576   +0.187   ``fill_next_ready``
node inputs          +1.261   +0.191   ``node_valid_seen``
node outputs         +1.105   +0.354   ``node_ready``
pixel inputs         +0.497   +0.238   ``clockgate$_5``
pixel outputs        +0.968   +0.149   ``pix_data[22]``
scan inputs          +1.056   +0.159   ``u_fill_next.write_data[0]``
scan outputs         +0.934   +0.176   ``scan_out[5]``
==================== ======== ======== =======================================

The table reads the gate-enable path 0.015 ns below the sign-off's worst
setup (+0.208 ns).

Clock latencies
---------------

The own clock-tree check measured every register's and SRAM clock pin's
arrival on the flow's extraction. Plan: ``B_CLK`` at the tree's insertion,
the taps 0.45 ns after it at the slow corner, within 0.15 ns. Built, in ns,
``B_CLK`` and the earliest and latest tap of each bank:

=================== ================== ================== ==================
bank                slow               typical            fast
=================== ================== ================== ==================
next ``r0_w0``      2.404, 2.934-2.957 1.522, 1.854-1.870 1.020, 1.238-1.248
next ``r0_w1``      2.405, 2.904-2.932 1.517, 1.828-1.848 1.013, 1.219-1.232
next ``r1_w0``      2.393, 2.925-2.953 1.515, 1.848-1.867 1.016, 1.235-1.247
next ``r1_w1``      2.394, 2.915-2.938 1.513, 1.839-1.854 1.008, 1.223-1.233
prev ``r0_w0``      2.460, 2.970-3.003 1.555, 1.874-1.895 1.034, 1.245-1.258
prev ``r0_w1``      2.502, 3.004-3.022 1.575, 1.889-1.901 1.049, 1.257-1.265
prev ``r1_w0``      2.432, 2.977-2.992 1.536, 1.878-1.887 1.019, 1.244-1.250
prev ``r1_w1``      2.504, 3.022-3.061 1.576, 1.900-1.926 1.050, 1.265-1.281
=================== ================== ================== ==================

The offsets are 0.499 to 0.560 ns at the slow corner (0.110 ns at most from
the plan), 0.312 to 0.352 ns at the typical and 0.207 to 0.231 ns at the
fast one. The registers' mean insertion is 2.509 ns at the slow corner
(3.0 ns allowed), and every register and SRAM clock pin but the taps lies
within 0.5 ns of it. ``clock_tree.png`` shows the tree's buffers in green and
the eight tap delays in red, two at each SRAM row's pin edge.

Power and the rest
------------------

======================================== ================ ================
figure                                   release 2.0      release 1.3
======================================== ================ ================
power, workload (sign-off, goal 88 mW)   85.38 mW         70.28 mW
of it standard cells                     45.52 mW         36.79 mW
of it SRAMs                              39.86 mW         33.49 mW
power x period, against release 1.3      1.021            1
idle, share of the cells' workload power 2.5% (1.16 mW)   2.4%
idle in mid-frame                        2.5%             2.4%
IR drop, worse rail                      0.125%           0.096%
synthesized cells                        23,269           23,145
placed cells, spares aside               33,860           33,029
cell area                                631,602 um2      626,953 um2
utilization, floorplan and final         51.5%, 58.8%     51.5%, 58.6%
spares                                   558 in 31        540 in 30
throughput, per kilocycle                1,865            1,865
workload cycles                          17,563           17,563
======================================== ================ ================

The own power check's windows (typical corner, the bench at 6.0 ns) gave
45.75 mW of standard cells and 39.83 mW of SRAMs on the sustained
workload, and 1.163 mW at idle between frames. The energy of a workload
rose 2% over release 1.3's, within the goal's 5%.

The spare check passed with every cell within 280 um of a cluster (the
farthest 269 um), the scan check flushed all nine chains at their exact
lengths (691 or 692 on ``clk_core``, 125 on ``clk_ring``), the four-state
reset check found no control output unknown, and utilization passed. The
hand-off views were rebuilt and read back: 6 timing models at 6.0 ns, 3
SPEF files, both mode constraints, the netlists (558 spares tied, none
used, 9 chains through 5,656 flops) and the LEF with release 1.3's pins.

Global routing ended 44 tracks over its adjusted capacity on 42 edges, all
of which have free tracks, and detailed routing ended with no violation.
``layout.png`` shows the layout with the spare clusters in orange.

Extra DRC rules
---------------

The whole sign-off leaves out the kit's extra DRC rules above 10,000 cells
(``[decks] extra_rules = false``). They ran apart on the GDS of the same
layout (rebuilt after a change of comments only, final DEF again
``a6f9af40...``), with a copy of ``signoff/cheju_mc.toml`` that differs only
in ``extra_rules = true``, as ``signoff run <copy> --only drc -j 4``:

::

    PASS  drc          3 of 3 items passed, 1563 s

The main and the extra rules find no marker. Not checked: the density rules,
since the block carries no metal fill, and the inside of the SRAMs, which
the deck takes as the kit's black boxes.
