r43_compact_signoff: the compact part, signed off at 7.142 ns
==============================================================

Commit ``d762a73``, ``make PART=compact layout`` (8 threads), then
``signoff run signoff/cheju_mc_compact.toml --record -j 10`` on its final
DEF (sha256 ``d53aae2b...``), GDS and netlist: SIGNOFF PASS, 31 checks, with
``rebuilt``, ``levels`` and ``record`` not applicable. The own checks, the
extraction comparison and the hand-off then ran with ``make PART=compact
check-own eco-correlation handoff``.

Layout
------

The die is 1,794.24 x 1,194.48 um (2,143,184 um2) with 100 um channels and
a 70 um routing lane in each (``runs/r41_compact_floorplan.rst``). The RTL
is release 3.0's, synthesized at 7.142 ns: 23,179 cells, 5,657 registers.
The flow is release 3.0's with the compact part's settings: pins packed from
release 3.0's final DEF, 25 spare clusters (450 cells) from the routed
trial, the tree's buffers up to 300 um apart and an ECO hold margin of
0.05 ns (``runs/r42_compact_power.rst``), 214 input diodes (``input_diode_*``,
red in ``layout.png``) and decaps.

=================================== ================ ================
stage                               setup, ns        hold, ns
=================================== ================ ================
after the tree (flow's estimate)    +0.749           +0.100
ECO stage, before its repair        +0.716           +0.038
ECO stage, after (168 hold buffers) +0.716           +0.096
sign-off                            +0.791           +0.090
=================================== ================ ================

Global routing ended 1 track over its adjusted capacity on 1 edge, with
free tracks, and detailed routing with 0 violations.

Worst paths
-----------

From the sign-off's ``setup.rpt`` and ``hold.rpt`` in mode ``func``:

=============================================================== ======== ==========================
endpoint                                                        slack    cause
=============================================================== ======== ==========================
``u_leaf_setup.setup_row_step1[22]``                            +0.791   row step sum of leaf setup
``u_interpolator.g_stepper[1].u_stepper.value0[21]``            +0.796   lane stepper's 23-bit add
``u_leaf_setup.setup_row_step1[68]``                            +0.802   row step sum of leaf setup
``u_interpolator.g_stepper[0].u_stepper.value0[22]``            +0.805   lane stepper's 23-bit add
``clockgate$_599`` (enable, from ``fill_next_valid``)           +0.811   review row S2's class
hold: ``u_window_next.u_bank_r1_w0.u_sram`` ``B_ADDR[17]``      +0.090   SRAM address hold, fast
=============================================================== ======== ==========================

The four logic paths are carry chains of the leaf setup's row step (a
product of the leaf corners into a 23-bit sum) and the lane stepper's
accumulators, each ending in a long chain of ``a21o`` and ``a22oi`` cells
after a buffered fan-out of 8. At 7.142 ns synthesis mapped them for area,
since they met with 0.02 ns to spare at its estimate. The fill valid's
fan-out to the fill unit's clock gates, the worst class of release 3.0, is
fifth at +0.811 ns. The worst hold is the SRAM's address hold at the fast
corner, which the ECO stage repaired to its 0.05 ns margin and the sign-off
reads at +0.090 ns.

Sign-off
--------

========================= =========================================
figure                    ``cheju_mc_compact``
========================= =========================================
setup, slow corner        +0.791 ns (period goal 7.142 ns)
hold, fast corner         +0.090 ns
workload power            70.52 mW (goal 71.0), SRAMs 33.49 mW
die area                  2,143,200 um2 as the sign-off rounds it
                          (goal 2,145,000)
throughput                1,865 pixels per kilocycle (17,563 cycles)
IR drop, each rail        0.105% (1.26 mV) from the 150 feed points
frozen, against 3.0       pin order, 0 changes
bench                     12 of 12 on RTL, synthesized and routed
                          netlists
coverage                  928 of 928 lines, 366 of 366 branches
mutants                   28 of 30 (21 and 24 survive), 20 of 20
                          control
planted faults            14 of 14
DRC, LVS, antennas        0 markers (main rules), clean, 0 nets
cells, buffers and ties   22,291 of the 62,000 allowed
========================= =========================================

Mutant 15, which survived in some of release 3.0's runs because the
sign-off's own proof of it ended in some runs and not others, was caught
here; ``make mutant-proofs`` proves 15, 21 and 24 unobservable.

Own checks and hand-off
-----------------------

.. code-block:: text

   PASS chain 0 to 7: ... after exactly 691 or 692 shifts; chain 8: 125
   RESET PASS (seeds 1 and 2, 2,090 samples, 0 unknown)
   PASS idle power: standard cells at idle take at most 2.0% of the sustained power (idle), limit 15%
   PASS insertion clk_core slow: 2.004 ns at most, mean 1.911 ns over 5276 registers, 3.00 ns allowed
   PASS spread clk_core slow: -0.225 to +0.094 ns about the mean ..., 0.50 ns allowed
   PASS tap offset slow: 0.410 to 0.560 ns after B_CLK ..., 0.110 ns at most from the planned 0.45 ns
   PASS utilization floorplan: 60.9% of the core 1753.9 x 1149.1 um ..., 58 to 64% wanted
   PASS utilization final: 69.1% of the core 1753.9 x 1149.1 um for 33428 cells and SRAMs, 58 to 75% wanted
   PASS spares: 25 clusters, ... every cell within 280 um (farthest 263 um)
   PASS rc compare: ... largest difference near the worst -0.0033 ns (clockgate$_331/GATE) within 0.040 ns
   PASS handoff LEF: cheju_mc 1794.240 x 1194.480 um, 283 signal pins on their edges, ...
   PASS handoff netlist: 33428 cells ..., 450 spare cells tied and 0 used ..., 9 scan chains through 5657 flops
   PASS abstract chip: 287 nets ... routed with 0 violations ..., 0 nets over the antenna ratio

The tree's make-up at the slow corner is 668 clock gates, 484 tree cells
before the gates and 1,597 behind them, and 728 hold buffers. The ECO
stage's extraction reads the 63 endpoints within 1 ns of the worst 0.003 to
0.092 ns worse than the sign-off's, never better. The hand-off in
``build/compact/handoff`` holds the GDS, LEF, six Liberty models, three
SPEF files, the netlists, ``cheju_mc_140_func.sdc`` and
``cheju_mc_140_shift.sdc`` with the committed constraints, the idle and
full-load power reports at 7.142 ns, the scan list, the spare table and the
pin table (``cheju_mc_pins.txt``).

Not run here: the kit's extra DRC rules, which ``make PART=compact
extra-drc`` runs in the background (``runs/r44_compact_drc.rst``), and the
density rules.
