r19_release: release 1.2 from a clean checkout
==============================================

Release 1.2 was built from a clean clone of commit ``ed04c20``: ``make
signoff`` rebuilt synthesis, the layout of release 1.2 through the ECO stage
and the GDS, release 1.1's layout from commit ``55df77b`` (``make
release-1.1``, for the frozen check), ran the whole sign-off, the own checks
and the hand-off views, and passed in 17.1 minutes (1,028 s) on 8 cores.
``signoff run signoff/cheju_mc.toml --release`` then ran on that build
(excerpt):

::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        39 of 39 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 129 s
    PASS  frozen       3 of 3 items passed, 133 s
    PASS  gatesim      24 of 24 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 205 s
    PASS  power        4 of 4 items passed, 208 s
    PASS  lvs          10 of 10 items passed, 447 s
    PASS  ir           2 of 2 items passed, 470 s
    PASS  drc          3 of 3 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 560 s
            note: not a full proof: 182 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[10], ...)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 57 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels

The goals and the frozen check, item by item:

::

    bench_pixels_per_kilocycle 1865 (at least 1100)
    die_area_um2/min 2.5237e+06 (at least 2.511e+06)
    die_area_um2/max 2.5237e+06 (at most 2.536e+06)
    power_mw 70.272 (at most 78)
    pins 0 changes
    pin_order 0 changes
    outline 0 changes

Nothing was open: ``signoff/pending`` has no rows. The final DEF equals the
one of ``r17_signoff`` byte for byte (SHA-256 ``7e78ba2b...``), so every
figure equals that run's and ``runs/signoff.csv``:

============================ ============================================
figure                       value
============================ ============================================
power, workload              70.27 mW (release 1.1: 70.58), 33.49 mW of
                             it in the SRAMs, 0.05 mW in the decaps
setup WNS, slow, ``func``    +0.730 ns (inside the lane stepper)
hold WNS, fast               +0.085 ns (fill write data into
                             ``u_window_prev.u_bank_r1_w1`` ``A_DIN``)
clock insertion, slow        2.682 ns mean (release 1.1: 2.457)
clock skew, slow             0.466 ns (0.439)
port skew, ``clk_core``      0.310 ns slow, 0.092 ns fast (0.5 ns allowed)
clock slew, typical          53 ps (150 ps allowed)
IR drop, worse rail          1.16 mV (0.096%)
throughput                   1,865 pixels per kilocycle
die area                     2,523,697 um2, release 1.1's outline
cell area                    626,953 um2 without SRAMs, fill and decaps
spares, decaps               540 cells in 30 clusters; 60,057 decaps
router, DRC, LVS             0 markers, 0 markers (main rules), clean
mutants                      28 of 30 and 20 of 20
planted faults               10 of 10 caught
============================ ============================================

The own checks on the same build (``make check-own``, inside ``make
signoff``): 9 of 9 scan chains flushed at their exact lengths, no control
output unknown after reset in two four-state runs, idle power 2.4% of the
sustained standard-cell power between frames and in mid-frame, the clock
tree within its bounds at three corners with every spare clock tied off,
utilization 51.5% at the floorplan and 58.6% at the end, and the spares
(30 clusters, every input tied, every output open, none on a chain, none
moved, every cell within 280 um). The hand-off views were rebuilt and read
back; their ``MANIFEST`` names commit ``ed04c20``. In the same clone
``make handoff-selftest`` (15 of 15), ``make check-own-selftest`` (7 cases),
``make check-floorplan-selftest`` (7 of 7) and ``make check-flow-selftest``
then passed. ``.ci/run`` passed on a clean clone of the same commit in 225 s.

``layout.png`` shows the released layout with the spare clusters in red; it
is the same picture as ``r15_spares/layout.png``.
