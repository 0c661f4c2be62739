r46_current_density: current density of both parts
===================================================

Both parts' final layouts as released, unchanged: the full part's final DEF
``238a4915...`` and the compact part's ``d53aae2b...``, on commit
``49d2e1b`` (the checks) with the sign-off folders of ``r40_signoff`` and
``r43_compact_signoff`` for the signal screen's extraction. The kit's
figures hold at 105 C; the 125 C column is the estimate of ``plan.rst``
(Current density), 0.50 of the kit's figure, and is not judged.

Supply nets
-----------

``make check-em`` and ``make PART=compact check-em`` ran the analysis
configurations with ``--only power,ir`` at the fast corner (1.32 V), 6 min
13 s for the full part (power 94 s, drop 372 s) and 4 min 0 s for the
compact part (power 94 s, drop 239 s), then ``scripts/check_em.py`` in 33 s
and 25 s:

.. code-block:: text

   signoff 1.6d: cheju_mc_em (block, ihp-sg13g2)
   PASS  power        4 of 4 items passed, 94 s
   PASS  ir           2 of 2 items passed, 372 s
   figures: power_mw=108.35
   signoff 1.6d: cheju_mc_compact_em (block, ihp-sg13g2)
   PASS  power        4 of 4 items passed, 94 s
   PASS  ir           2 of 2 items passed, 239 s
   figures: power_mw=89.186

============================ ================== ================== ==========================================
worst ratio, kit (125 C)     full, 6.0 ns       compact, 7.142 ns  where (full part)
============================ ================== ================== ==========================================
Metal1 rails and cell pins   0.230 (0.460)      0.214 (0.429)      link of a cell pin to the rail, 0.26 um
Metal1 via landings          0.146 (0.291)      0.158 (0.315)      rail under a TopMetal1 strap's via stack
Via1 to Via4                 0.032 (0.065)      0.030 (0.061)      7-cut stack under a 3 um strap
Metal2 to Metal4             0.004 (0.009)      0.004 (0.008)      via landings at the ring
Metal5 straps                0.021 (0.042)      0.016 (0.031)      2 um strap over an SRAM
SRAM pin via arrays (Via4)   0.006 (0.012)      0.005 (0.010)      36-cut array on ``VDD!``
SRAM supply pins (Metal4)    0.019 (0.037)      0.014 (0.028)      ``VDD!`` bar, 2.81 um
TopVia1                      0.035 (0.070)      0.030 (0.059)      3-cut array, Metal5 strap to TopMetal1
core ring                    0.019 (0.038)      0.015 (0.030)      5 um ring, south-west corner
block supply pins            0.016 (0.033)      0.020 (0.040)      3 um TopMetal1 strap at a feed point
============================ ================== ================== ==========================================

.. code-block:: text

   VDD: 81.96 mA through 162 feed points, at most 1.13 mA at one
   VSS: 81.96 mA through 162 feed points, at most 1.21 mA at one
   u_window_next.u_bank_r0_w0.u_sram: 5.006 mA from its power, expected 4.6 mA; VDD vias 5.006 mA, VSS vias 5.006 mA
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2301 (0.4604 of the 125 C estimate)
   (compact)
   VDD: 67.53 mA through 150 feed points, at most 0.82 mA at one
   VSS: 67.53 mA through 150 feed points, at most 1.20 mA at one
   u_window_next.u_bank_r0_w0.u_sram: 4.206 mA from its power, expected 3.9 mA; VDD vias 4.206 mA, VSS vias 4.205 mA
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2142 (0.4286 of the 125 C estimate)

Every SRAM draws 5.00 to 5.01 mA on the full part and 4.20 to 4.21 mA on
the compact part, 9% and 8% over the plan's round figures, and the grid's
Via4 arrays bring each SRAM the same current on both nets. The feed points
carry the block's whole current on each net (the power over 1.32 V).

The self-tests (``make check-em-selftest``, 2 min 19 s on the full part)
fail as they should on the full part's files, and the same six cases fail
on the miniature grid of ``make check-em-fixture-selftest`` (3 s), which CI
runs: a Metal1 segment at 1 A (ratio 2,273), a 7-cut Via1 array at 3 mA
(1.071), Via4 without its figure in the technology LEF, the VDD file cut at
its first via (17,757 arrays without current on the full part), an empty
VSS file and a DEF cut inside its special nets.

Signal nets
-----------

``make check-signal-em`` took 28 s on the full part and 25 s on the compact
part: one timer session for the clock nets, loads and launch clocks, then
the screen on the maximum-RC extraction with every net at one charge a
clock cycle at 1.32 V through every segment and via.

=============================== ========================== ==========================
                                full, 6.0 ns               compact, 7.142 ns
=============================== ========================== ==========================
nets screened                   3,049 clock, 50 heaviest,  2,726 clock, 50 heaviest,
                                1,293 test-control         1,554 test-control
worst, kit (125 C)              0.185 (0.369), Via1        0.148 (0.295), Via1
worst net                       ``net6244``, 335.6 fF,     ``net6932``, 319.4 fF,
                                73.8 uA                    59.0 uA
worst clock net                 0.053, 96.5 fF leaf net    0.069, 150 fF leaf net
worst ``scan_en`` tree net      0.018 at 25 MHz            0.016 at 25 MHz
every other switching net       under 0.265                under 0.23
=============================== ========================== ==========================

.. code-block:: text

   Screened: 3049 clock nets, 50 heaviest signal nets (from 192.4 fF), 1293 nets of the test controls
   Worst clock net: clknet_25_29__f__00565_ (clk_core, 96.475 fF, 21.2245 uA) Metal5 0.0531
   Worst heaviest net: net6244 (clk_core, 335.592 fF, 73.8303 uA) Metal5 0.1846
   Worst shift net: input_buffer_net11646 (clk_core (shift), 221.672 fF, 7.3152 uA) Metal5 0.0183
   PASS signal em: 4392 nets within the kit's figures, worst Via1 0.1846 on net6244 (0.3693 against the 125 C estimate)
   PASS signal em: 4330 nets within the kit's figures, worst Via1 0.1476 on net6932 (0.2953 against the 125 C estimate)

The worst nets are heavy data nets at the core clock's rate, bounded at one
charge a cycle; the workload charges ``net6244`` 0.008 times a cycle. All
screened wires are at their layer's default width, and single-cut vias
bind. The four self-test cases (a clock net at a thousand times its
capacitance, ratio 2.43, a DEF and an extraction cut short, Via1 without its
figure) fail on the full part's files (43 s) and on the miniature set of
``make check-signal-em-fixture-selftest`` in CI.

Left out: RMS and peak current and self-heating (the kit gives no figure);
10,203 and 9,176 router patches of the screened nets, which lie over the
wires they widen; metal inside the cells and SRAMs; the split of current at
branches, which the screen does not credit; tied nets.
