r14_release: release 1.1 from a clean checkout
==============================================

Release 1.1 was built from a clean clone of commit ``55df77b``: ``make
signoff`` rebuilt synthesis, release 1.0's layout from commit ``6a50040``
(``make release-1.0``, for the frozen check), the layout of release 1.1
through the ECO stage and the GDS, ran the whole sign-off, the own checks and
the hand-off views, and passed in 16.6 minutes (998 s) on 8 cores.
``signoff run signoff/cheju_mc.toml --release`` then ran on that build
(excerpt):

::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  slack        39 of 39 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 130 s
    PASS  gatesim      24 of 24 items passed, 138 s
    PASS  frozen       3 of 3 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 167 s
    PASS  power        4 of 4 items passed, 170 s
    PASS  ir           2 of 2 items passed, 308 s
    PASS  lvs          10 of 10 items passed, 435 s
    PASS  drc          3 of 3 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 544 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 67 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels

The goals and the frozen check, item by item:

::

    bench_pixels_per_kilocycle 1865 (at least 1100)
    die_area_um2/min 2.5237e+06 (at least 2.511e+06)
    die_area_um2/max 2.5237e+06 (at most 2.536e+06)
    power_mw 70.577 (at most 78)
    pins 0 changes
    pin_order 0 changes
    outline 0 changes

Nothing was open: ``signoff/pending`` has no rows. The final DEF equals the
one of ``r12_signoff`` byte for byte (SHA-256 ``f2fedd39...``), so every
figure equals that run's and ``runs/signoff.csv``:

============================ ============================================
figure                       value
============================ ============================================
power, workload              70.58 mW (release 1.0: 92.67), 33.49 mW of
                             it in the SRAMs
setup WNS, slow, ``func``    +0.718 ns (inside the lane stepper)
hold WNS, fast               +0.120 ns (read enable into
                             ``u_window_next.u_bank_r1_w1`` ``B_REN``)
clock insertion, slow        2.457 ns mean (release 1.0: 2.394)
clock skew, slow             0.439 ns (0.468)
port skew, ``clk_core``      0.294 ns slow, 0.090 ns fast (0.5 ns allowed)
clock slew, typical          55 ps (150 ps allowed)
IR drop, worse rail          0.851 mV (0.071%)
throughput                   1,865 pixels per kilocycle
die area                     2,523,697 um2, release 1.0's outline
cell area                    619,451 um2 without SRAMs and fill
router, DRC, LVS             0 markers, 0 markers (main rules), clean
mutants                      28 of 30 and 20 of 20
planted faults               10 of 10 caught
============================ ============================================

The own checks on the same build (``make check-own``, inside ``make
signoff``): 9 of 9 scan chains flushed at their exact lengths, no control
output unknown after reset in two four-state runs, idle power 2.4% of the
sustained standard-cell power between frames and in mid-frame, the clock
tree within its bounds at three corners, utilization 51.3% at the floorplan
and 58.3% at the end. The hand-off views were rebuilt and read back; their
``MANIFEST`` names commit ``55df77b``. ``make handoff-selftest`` (14 of 14)
and ``make check-own-selftest`` ran in the project's build on the same DEF,
not in the clean clone.

``layout.png`` shows the released layout; it is the same picture as
``r11_gating/layout.png``.
