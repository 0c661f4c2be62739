r26_taps: tap offset, chain ends and the steppers' sums at 6.0 ns
===================================================================

Three changes followed the trial (``r25_trial``), each judged by the
sign-off's ``slack`` and ``clocks`` checks and the path table on the
sign-off's extraction. The runs were made in a scratch copy of the project on
8 threads, one after the other, each from the one before.

1. Chain ends (commit ``ac7ce56``). The scan stitch hands a chain end that
   falls on a tap register, or on a synchronizer stage, to the nearest
   register that is neither, so the taps are no longer port registers. The
   tap gates then took the delay cell (``sg13g2_dlygate4sd1_1`` to
   ``sd3_1``) whose offset came nearest a plan of 0.45 ns, all ``sd2``
   (0.37 to 0.45 ns on estimated wires). The chains now end on fill write
   data and read address registers.
2. Synthesis margin (commit ``4f1de91``). The lane stepper was then the
   worst path of the sign-off, +0.150 ns: ``row_start1[0]`` to
   ``value1[22]`` of ``g_stepper[3]``, 27 cells of a narrow carry network
   and the row choice behind it. Synthesis had built it narrow because it
   saw slack with ideal clocks. With 0.3 ns more setup uncertainty in
   synthesis alone it built wider carry networks there, for 20 more cells.
3. Shared leaf (commit ``2d42169``). The SRAM read was then the worst,
   +0.159 ns. On that path the taps were clocked 0.344 ns after ``B_CLK``
   by the own clock-tree check, and 0.254 ns at sign-off (0.063 ns between
   the derated arrivals and 0.191 ns of reconvergence credit). The tap gate
   hung from ``clkbuf_leaf_5`` (2.005 ns) and the read gate from
   ``clkbuf_leaf_102`` (2.549 ns), so about 1.7 ns of the two clock paths
   was unshared and the derates took 0.09 ns of the offset, and the
   smallest offsets fell on the banks whose taps sat early in the tree.
   Each tap's buffer now hangs from the leaf net of its SRAM's read gate.
   The tap gate and its small tree alone then give about 0.4 ns, so the
   choice of cells gained ``sg13g2_buf_1`` and ``sg13g2_buf_2``; the
   offsets came to 0.50 to 0.53 ns on estimated wires, and the unshared
   part to about 0.7 ns.

Before and after, setup at the slow corner and hold at the fast one, in ns:

==================== ========= ========= ========= =========
class                trial     1 chain   2 synth.  3 shared
                     ``r25``   ends      margin    leaf
==================== ========= ========= ========= =========
SRAM read            +0.124    +0.216    +0.159    +0.354
tap-to-filter hop    +2.407    +2.398    +1.928    +1.728
lane stepper         +0.104    +0.149    +0.298    +0.349
gate enables         +0.132    +0.234    +0.364    +0.284
fill inputs          +0.083    +0.213    +0.252    +0.249
sign-off setup WNS   +0.105    +0.150    +0.159    +0.288
sign-off hold WNS    +0.087    +0.085    +0.078    +0.079
==================== ========= ========= ========= =========

The layout moves a little with every synthesis, so a class that a step did
not aim at can move by 0.05 ns either way (gate enables in step 3). After
step 3 the own clock-tree check read the taps 0.477 to 0.558 ns after their
``B_CLK`` at the slow corner (0.108 ns at most from the plan), 0.298 to
0.350 ns at the typical corner and 0.198 to 0.230 ns at the fast one. The
port skew stayed within the bound at every corner (sign-off ``clocks``).

Tried and left out: the fill units' write data, write address and counters
kept out of synthesis's clock gates, so that ``take`` would reach them as a
hold multiplexer rather than through gate enables (review row S2). The run
stopped at the tree: ``flow/cts.tcl`` found two of the three wake-up flops,
since ``fill_next_valid`` now fed many more enable pins and reached its
wake-up flop through another buffer structure. It was not pursued, since the
gate-enable class held +0.28 ns without it.
