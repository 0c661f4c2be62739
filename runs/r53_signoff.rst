r53_signoff: release 4.0, both parts laid out and signed off
============================================================

Commit ``ba8f10e``, layouts from ``make layout`` and ``make PART=compact
layout`` at 8 threads. The sign-off's figures were written by record runs of
the checks that give them (``signoff run ... --record --only ...``), and the
three whole runs then ran with the release bars: ``signoff run
signoff/cheju_mc.toml --release``, the same for ``cheju_mc_140`` and
``cheju_mc_compact``. The own checks ran with ``make check-own`` and the
self-tests that ``make signoff`` runs, on the same layouts.

======================================== ============= ============= =============
figure                                   compact       full, 6.0 ns  full, 7.142 ns
======================================== ============= ============= =============
verdict with ``--release``               SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
setup WNS, ns                            +0.944        +0.072        +1.214
hold WNS, ns                             +0.063        +0.133        +0.133
workload power, mW (goal)                70.75 (71.0)  85.47 (88)    71.84 (74)
the same in release 3.x, mW              70.52         85.61         71.94
static IR drop, workload                 0.105%        0.105%        0.088%
synthesized cells (release 3.x)          25,216        25,356        the same
                                         (23,179)      (23,284)
cell area without SRAMs, um2             684,760       701,620       the same
wire length, um                          2,161,000     2,148,400     the same
======================================== ============= ============= =============

The self-test adds about 2,080 cells to synthesis, 8% of the block (25,364
against release 3.0's 23,284 in ``make synth`` at 6.0 ns), and about 2,000
to 2,500 to the final layouts with their hold buffers. The size check counts
24,490 logic cells of the 62,000 planned.

Power by group and unit of the compact part against release 3.1, from the
sign-off's instance table (``scripts/power_breakdown.py``). The self-test's
line holds its registers, gates and logic and the clock-tree cells whose
nearest named register is one of its own, which is about 0.5 mW of trunk
cells that also serve other units; its own registers, gates and logic draw
about 0.2 mW.

=======================  =========  =========  ======  ======
group                    3.1 cells  4.0 cells  3.1 mW  4.0 mW
=======================  =========  =========  ======  ======
SRAMs                    8          8          33.49   33.49 
registers                5657       6350       19.50   19.60 
clock gates              643        652        2.09    2.11  
clock tree before gates  484        433        5.69    5.94  
clock tree behind gates  1597       1884       2.85    2.87  
hold buffers             728        1054       0.44    0.35  
other logic              23647      24374      6.45    6.39  
spare cells              450        450        0.00    0.00  
decaps                   16866      14413      0.01    0.01  
total                    50080      49618      70.52   70.75 
=======================  =========  =========  ======  ======


=================  =========  =========  ======  ======
unit               3.1 cells  4.0 cells  3.1 mW  4.0 mW
=================  =========  =========  ======  ======
u_window_prev      1668       1399       19.69   19.52 
u_window_next      1593       1389       19.60   19.48 
u_interpolator     6003       5801       6.30    5.96  
u_filter_prev      2731       2680       5.03    5.30  
u_filter_next      2743       2663       5.29    5.13  
u_pixel_output     2910       2887       3.90    4.08  
u_blend            2414       2346       3.20    3.08  
u_fill_next        673        674        1.53    1.41  
u_fill_prev        650        637        1.42    1.38  
(none)             761        1173       1.14    1.07  
u_leaf_setup       4822       4683       1.04    1.08  
u_node_fifo        2107       2069       1.02    0.99  
self-test          0          2747       0.00    0.74  
u_subdivider       2641       2619       0.55    0.64  
u_settings_core    161        167        0.44    0.50  
u_idle_control     81         82         0.14    0.17  
u_settings_ring    392        398        0.09    0.10  
u_frame_control    389        321        0.06    0.07  
u_reset_both_core  6          4          0.03    0.01  
u_reset_core       6          5          0.01    0.01  
(decaps)           16866      14413      0.01    0.01  
u_reset_both_ring  4          5          0.00    0.00  
u_reset_ring       9          6          0.00    0.00  
(spares)           450        450        0.00    0.00  
total              50080      49618      70.52   70.75 
=================  =========  =========  ======  ======

The compact part first came out at 71.36 mW with the tree's 0.25 ns skew
bound, 0.67 mW of the rise in the tree before the register gates, whose
sinks were the same in number but whose trunk was padded with more and
larger buffers. A skew bound of 0.35 ns gave 70.93 mW but spread the taps
of one gate to 0.65 ns after their SRAM's clock; 0.30 ns gave 70.75 mW with
the taps 0.426 to 0.562 ns after it (planned 0.45 +/- 0.15 ns). The BIST
clock pins, which share the port clocks, add their load to every functional
access (the clock tree behind the gates, 2.85 to 2.87 mW).

Self-test run at the fast corner (``make check-em``, the testbench's
``test=mbist`` from the first access to the done):

============================== ============= ==========================
figure                         compact       full, 6.0 ns
============================== ============= ==========================
power, mW (workload, fast)     54.4 (89.5)   65.6 (108.2)
static IR drop                 0.076%        0.141% (1.86 mV)
SRAM current, mA (workload)    2.49 (4.20)   2.96 (5.01)
worst supply ratio, Metal1     0.175         0.220
supply current, VDD            41.2 mA       49.6 mA
============================== ============= ==========================

The full part's drop during a run is larger than on its workload (0.104%)
although it draws less: the run's current sits in the SRAMs and the
channels, away from the logic that the workload spreads over the die.

Excerpts of the three release runs:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 185 s
    PASS  slack        39 of 39 items passed, 197 s
    PASS  lvs          10 of 10 items passed, 601 s
    PASS  power        4 of 4 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels
    ...
    PASS  frozen       4 of 4 items passed, 159 s
    PASS  slack        39 of 39 items passed, 205 s
    PASS  lvs          10 of 10 items passed, 660 s
    PASS  power        4 of 4 items passed, 840 s
    PASS  gatesim      24 of 24 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels
    ...
    PASS  slack        39 of 39 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 194 s
    PASS  lvs          10 of 10 items passed, 596 s
    PASS  power        4 of 4 items passed, 633 s
    PASS  gatesim      24 of 24 items passed, 709 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS cheju_mc_compact: 32 passed; not applicable: rebuilt, levels

Own checks:

=================================== ==================================== ====================================
check                               compact                              full
=================================== ==================================== ====================================
``make check-scan``                 9 of 9 chains, 8 faulty runs read    9 of 9, 8 of 8
                                    back with every flag and record bit
``make check-reset-x``              no unknown control output            the same
``make check-clock-tree``           taps 0.426 to 0.562 ns after B_CLK   taps 0.468 to 0.585 ns after B_CLK
``make check-utilization``          63.3% and 72.2%                      53.6% and 61.7%
``make check-spares``               25 clusters, none used               31 clusters (558 cells), 271 um
``make check-power-idle``           2.3%                                 2.4% at 6.0 ns, 2.5% at 7.142 ns
``make check-em``                   workload 0.172, run 0.175 (Metal1)   workload 0.246, run 0.220
``make check-signal-em``            worst Via1 0.228                     worst Via1 0.266
``make eco-correlation``            0.020 ns near the worst              0.0165 ns near the worst
``make check-floorplan``            81 of 81                             81 of 81
=================================== ==================================== ====================================

Pictures: ``layout_full.png`` and ``layout_compact.png`` (previous window's
collars red, next window's orange, sequencer and ring side blue, input
diodes green). Not run here: the kit's extra DRC rules (``make extra-drc``,
over an hour), the density analyses of ``make density`` on these GDS files,
and ``make signoff`` from a clean checkout (see the README's status).
``make ci`` passed on a clean clone of ``8cda8b0`` in 24.1 minutes while the
release runs shared the machine.
