r54_release: release 4.1, the self-test against a core reset alone, scaled corner views, both parts laid out again
==================================================================================================================

Release 4.1 mends two races between the memory self-test and a core reset
alone, writes the hand-off's corner views on the sign-off's scaled wires,
and lays both parts out again in their outlines. The sign-off inputs are
those of commit ``55e9fcd``; the layouts came from ``make layout`` and
``make PART=compact layout`` at 8 threads, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt them byte for byte from a clean checkout.

Self-test races
---------------

A core reset of one to three cycles just after ``mbist_start`` was sampled
high ended before the request reached the core. The core then armed again on
the old low request, the request arrived and a run started, which held the
readies low with the start still high. The ring side now samples and arms
the start and raises the request in flops that a reset synchronizer of
either reset clears, so a core reset alone also lowers the request and
needs the pin low again.

A core reset just before the done of a failing run cleared the core's fail
while the done was already in the ring side's synchronizer, and the ring
side then copied a fail of 0. The core now ends a run with a pass or a fail
level, at most one high, each through a synchronizer of its own, and the
ring side takes ``mbist_done`` and ``mbist_fail`` from them, so a done that
the crossing catches carries its run's fail. The settings hand-over, the
only other crossing, is reset with both domains only and needed no change.

The new bench cases on release 4.0's RTL (``tb/run.sh`` with
``BENCH_RTL`` at its ``rtl/``, 6.0 ns):

.. code-block:: text

   BENCH FAIL at 1170048.0 ns, cycle 195007: core reset of 1 cycles at core edge 0 after the start was sampled: the frame stopped after 6 of 7 node beats and 0 of 128 pairs, node_ready 0, fill readies 0 and 0
   BENCH FAIL at 1192698.0 ns, cycle 198782: core reset of 1 cycles at core edge 1 after the start was sampled: the frame stopped after 5 of 7 node beats and 0 of 128 pairs, node_ready 0, fill readies 0 and 0
   BENCH FAIL more errors follow, not printed
   BENCH FAIL 9 errors
   BENCH FAIL at 601312.0 ns, cycle 100218: core reset 0 core edges before mbist_done of a faulted run: mbist_done rose with mbist_fail 0 after a failing run
   BENCH FAIL at 605836.0 ns, cycle 100972: core reset 1 core edges before mbist_done of a faulted run: mbist_done rose with mbist_fail 0 after a failing run
   BENCH FAIL more errors follow, not printed
   BENCH FAIL 13 errors

On this RTL the whole bench passes at 6.0 and 7.142 ns, and the two
self-test runs also with ``NODE_FIFO_QUADS`` at 1 and 4. In case B both
allowed outcomes were seen: a done with ``mbist_fail`` 1, and at 7.142 ns
one place where the done stays low. ``make rtl-equivalence`` still proves
the RTL equal to release 3.0's with ``mbist_start`` at 0 (16,347 bits, 82
self-test registers and gate enables held at 0), and its self-test fails on
both planted differences.

The sign-off's mutants then showed a new survivor, the ring reset
synchronizer's ``test_mode`` select held at 0: the bench drove ``test_mode``
only in core resets and hand-over races. ``test=ring_reset`` now ends with a
ring reset in ``test_mode``, a write from the first ring edge and a frame on
its settings. A copy with that select tied to 0 fails the run, and the
sign-off catches 29 of 30 mutants, the survivor being the never-reset
``u_interpolator.pair_fits`` as before.

Layouts
-------

The full part came out of its ECO stage at setup +0.045 ns and hold +0.131
ns by the stage's own timing (from -0.037 ns, 1,109 hold buffers). Its
workload power rose from 85.47 to 86.52 mW at 6.0 ns, 0.72 mW of it in the
tree before the register gates (653 to 732 cells), within the 88 mW goal.

The compact part first came out at 71.40 mW against its 71.0 mW goal, and
three runs were made on it:

=============================== ========= ========= ========= =========
figure                          4.0       4.1 first sizing    slew aim
=============================== ========= ========= ========= =========
workload power, mW              70.75     71.40     71.30     69.60
tree before the gates, mW       5.94      6.42      6.42      5.17
cells in it                     433       466       466       383
tree behind the gates, mW       2.87      2.89      2.89      2.64
hold buffers                    1,054     1,484     1,329     1,029
setup WNS, ns                   +0.944    +0.777    +0.403    +0.940
=============================== ========= ========= ========= =========

The first layout's tree had 196 repeater and padding cells of one or two
loads before the gates (1.89 mW) against 156 (1.47 mW), and its sinks sat
0.07 to 0.10 ns later than release 4.0's throughout, a result of a new
placement, not of the self-test's few new cells. Sizing the cells off the
critical paths down after the tree (``repair_timing -recover_power``) gave
back 0.10 mW for 0.37 ns of setup slack and was dropped. The tree builder
aimed its leaves at the libraries' 84 ps at the slow corner, about 60 ps at
the typical one, where the sign-off allows 150 ps. On the first layout's
placement with every gate open, an aim of 150 ps at the slow corner built
1,690 clock cells in place of 2,145 and 1.7 mW less clock power; in the
layout the largest register slew came out 156 ps at the slow corner and the
sign-off's clocks check passed. The taps stayed 0.432 to 0.557 ns after
their read clock (0.45 +/- 0.15 planned).

The ECO stage repaired setup with a margin of 0.04 ns, and on the new full
layout ``make eco-correlation`` found the ECO stage's extraction reading a
long scan hop 0.0539 ns faster than the sign-off's
(``u_fill_next.write_data[1]/SCD``). Both extract with the same rules file
but split such wires differently into ground and coupling capacitance:

.. code-block:: text

   net      load                                     Cg eco  Cg signoff  Cc eco  Cc signoff  delay eco  delay signoff
   net5673  u_fill_next.write_data[1]$_DFFE_PP_/SCD  46.6    88.1        98.4    65.7        819.2      861.3
   net5985  u_fill_next.write_data[15]$_DFFE_PP_/SCD 49.3    98.0        103.5   63.2        1008.8     1048.4

The margin is now 0.06 ns (``ECO_SETUP_MARGIN``), which the comparison
reads. The full part's ECO stage then resized 9 more cells and ended at
setup +0.053 ns on its own extraction (+0.045 ns before), and the sign-off
gave the same setup +0.112 ns; the compact part's layout did not change.

The global route ends 30 tracks over the adjusted capacity on 29 edges of
the full part (release 4.0: 35), 0 edges short of tracks, and 3 on 3 edges
of the compact part.

Hand-off views
--------------

The hand-off had written one nominal extraction, with the flow's own rules,
as all three SPEF files, and timed every model on it. Each corner's file is
now the nominal extraction scaled as the sign-off scales its own (1.12 slow,
1.0 typical, 0.88 fast, the factors that the sign-off's SPEF files carry and
the ECO stage uses), and each model is timed on its corner's file. On
release 4.0's layout:

=============================== ============= ======
session                         nominal wires scaled
=============================== ============= ======
func slow, setup WNS, ns        0.152         0.078
func slow, hold WNS, ns         0.202         0.209
func fast, setup WNS, ns        1.209         1.217
func fast, hold WNS, ns         0.047         0.044
clk_core to pix_valid, slow, ns 3.115         3.217
clk_core to pix_valid, fast, ns 1.316         1.278
=============================== ============= ======

The new check compares every net's capacitance at each corner with the
typical file's times the factor, and fails on a slow file left unscaled;
the Liberty check now compares all 284 clock-to-output tables of each model
with the corner before.

.. code-block:: text

   (full part)
   PASS handoff Liberty: 6 models read, each with its clocks, their arcs and the outline's area, and every clock-to-output arc faster than at the corner before
   PASS handoff SPEF: slow 1.12, fast 0.88 times the typ capacitance on each of 37016 nets, with the same resistance
   PASS handoff_spef_slow_unscaled: the check fails with 'FAIL handoff SPEF: slow capacitance 1.00000 times the typ, not 1.12'
   PASS handoff_liberty_ring_output_fast: the check fails with 'FAIL handoff Liberty: shift typ clock to mbist_done'
   handoff-selftest: 18 passed, 0 failed
   (compact part)
   PASS handoff SPEF: slow 1.12, fast 0.88 times the typ capacitance on each of 34955 nets, with the same resistance
   handoff-selftest: 17 passed, 0 failed

Release 4.0 from a clean checkout
---------------------------------

A clean clone of release 4.0's last commit (``841ad7d``), with an empty
``HOME`` and an empty build folder, ran ``make signoff``. The full part
passed: its layout (final DEF ``983fd9ca...``), release 3.0's layout
rebuilt byte for byte (``238a4915...``), SIGNOFF PASS for ``cheju_mc`` and
``cheju_mc_140``, the own checks with their self-tests, the extraction
comparison (0.0165 ns) and the hand-off. After 63.6 minutes (3,817 s) the
compact half stopped:

.. code-block:: text

   make --no-print-directory -C build/release-3.1 layout-compact THREADS=8 > build/release-3.1.log 2>&1 || { tail -20 build/release-3.1.log; exit 1; }
   make[1]: *** [Makefile:408: build/release-3.1/build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def] Error 1

``make signoff`` calls the compact half with ``PART=compact``, which make
passed down to release 3.1's own make, where ``layout-compact`` is only a
target of the full part, so nothing was built. In the same checkout ``make
release-3.1`` (``d53aae2b...``, byte for byte) and then ``make PART=compact
signoff`` passed in 38.8 minutes (2,329 s): SIGNOFF PASS for
``cheju_mc_compact``, the own checks and the hand-off, on the compact
layout ``69c64589...``, which a second build on another clone gave byte for
byte. So release 4.0's commit passes from a clean checkout in two commands,
not in ``make signoff`` alone. Release 4.1 gives each release's make
``PART=full``.

Release 4.1 from a clean checkout
---------------------------------

The sign-off's figures were first written by record runs of the checks that
give them (``signoff run ... --record --only ...``), on the layouts in the
working build. Two clean clones of commit ``55e9fcd``, each with an empty
``HOME`` and an empty build folder, then ran ``make signoff``'s two halves
side by side, since one run after the other would not have ended within the
session: ``make signoff SIGNOFF_FLAGS=--release`` in the first, stopped by
hand when it passed on to the compact half after the full half had passed
in 75 minutes, and ``make PART=compact signoff SIGNOFF_FLAGS=--release`` in
the second, which is that compact half and passed in 52.3 minutes. Only
one whole sign-off ran at a time. ``make signoff`` as one command was not
run to its end on this commit; it ran on ``683575e`` (below).

Every layout was rebuilt byte for byte: the full part ``5f72996a...``, the
compact part ``0bde7ec9...``, and releases 3.0 (``238a4915...``) and 3.1
(``d53aae2b...``), the latter through its own make with ``PART=full``. The
three whole sign-offs with the release bars:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 227 s
   PASS  power        4 of 4 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 437 s
   PASS  ir           2 of 2 items passed, 460 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS cheju_mc: 31 passed; not applicable: lock, rebuilt, levels
   ...
   SIGNOFF PASS cheju_mc_140: 31 passed; not applicable: lock, rebuilt, levels
   ...
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS cheju_mc_compact: 31 passed; not applicable: lock, rebuilt, levels

The lock is not applicable in a clone that has no lock copy beside it;
``signoff lock`` in the working tree gave LOCK PASS. Each run caught 29 of
30 mutants (20 of 20 control; survivor 27, ``u_interpolator.pair_fits``,
never reset) and 14 of 14 planted faults, with 100% of lines and 99.8% of
branches covered.

======================================== ============= ============= =============
figure                                   compact       full, 6.0 ns  full, 7.142 ns
======================================== ============= ============= =============
verdict with ``--release``               SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
setup WNS, ns                            +0.940        +0.112        +1.254
hold WNS, ns                             +0.081        +0.128        +0.128
workload power, mW (goal)                69.60 (71.0)  86.53 (88)    72.72 (74)
the same in release 4.0, mW              70.75         85.47         71.84
static IR drop, workload                 0.095%        0.113%        0.095%
clock-pin slew at typical, ps            95.8          58.0          58.0
synthesized cells                        25,299        25,378        the same
cell area without SRAMs, um2             680,110       704,500       the same
wire length, um                          2,081,900     2,198,100     the same
======================================== ============= ============= =============

Own checks, from the same two runs:

=================================== ==================================== ====================================
check                               compact                              full
=================================== ==================================== ====================================
``make check-scan``                 9 of 9 chains, 8 faulty runs read    9 of 9, 8 of 8
                                    back with every flag and record bit
``make check-reset-x``              no unknown control output            the same
``make check-clock-tree``           taps 0.432 to 0.557 ns after B_CLK   taps 0.483 to 0.578 ns after B_CLK
``make check-utilization``          63.4% and 72.0%                      53.6% and 61.8%
``make check-spares``               450 in 25 clusters, 275 um at most   558 in 31 clusters, 271 um at most
``make check-power-idle``           2.3%                                 2.6% (6.0 ns), 2.7% (7.142 ns)
``make check-em``, workload         worst Metal1 0.195                   worst Metal1 0.314
``make check-em``, self-test run    53.3 mW, 0.083%, Metal1 0.170        66.5 mW, 0.098%, Metal1 0.218
``make check-signal-em``            worst Via1 0.209                     worst Via1 0.249
``make eco-correlation``            -0.017 ns near the worst             0.054 ns near the worst (0.06 allowed)
``make handoff``                    every view read back, SPEF scaled    the same
=================================== ==================================== ====================================

``make ci`` passed on a clean clone of ``55e9fcd`` with an empty ``HOME`` in
21.9 minutes, while the first clean run shared the machine.

Pictures: ``layout_full.png`` and ``layout_compact.png`` (previous window's
collars red, next window's orange, sequencer and ring side blue, input
diodes green). Not run here: the kit's extra DRC rules (``make extra-drc``,
over an hour) and the density analyses of ``make density`` on these GDS
files.

``make signoff`` as one command
---------------------------------

A clean clone of commit ``683575e``, whose sign-off inputs (RTL, bench,
constraints, flow, settings and sign-off files) are those of ``55e9fcd``
and whose later commits add the 140 record row, documents and this record,
ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` and an
empty build folder, alone on the machine. It ended with exit status 0 after
110.5 minutes (6,627 s): both layouts and releases 3.0 and 3.1 rebuilt byte
for byte (``5f72996a...``, ``0bde7ec9...``, ``238a4915...``,
``d53aae2b...``), then for each part its sign-off, own checks, extraction
comparison and hand-off.

.. code-block:: text

   SIGNOFF PASS cheju_mc: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cheju_mc_140: 31 passed; not applicable: lock, rebuilt, levels
   PASS rc compare: 2 extractions, 37016 nets, 91834 stages, 17916 endpoints, largest difference near the worst 0.0539 ns (u_fill_next.write_data[1]$_DFFE_PP_/SCD) within 0.060 ns
   PASS handoff SPEF: slow 1.12, fast 0.88 times the typ capacitance on each of 37016 nets, with the same resistance
   SIGNOFF PASS cheju_mc_compact: 31 passed; not applicable: lock, rebuilt, levels
   PASS handoff SPEF: slow 1.12, fast 0.88 times the typ capacitance on each of 34955 nets, with the same resistance
   exit status 0 after 6627 s

Each ``report.json`` gave verdict PASS with the release bars, nothing not
run, and the figures of the table above to the digit given there.
