r24_release: release 1.3 from a clean checkout
==============================================

Release 1.3 was built from a clean clone of commit ``7b7852d``: ``make
signoff`` synthesized the new RTL, rebuilt release 1.2's layout from commit
``ed04c20`` (``make release-1.2``; its final DEF is ``r19_release``'s, SHA-256
``7e78ba2b...``), made the metal-only patch on it (``make patch``), ran the
whole sign-off, the own checks, the hand-off views and the patch's timing
report, and passed in 16.0 minutes (959 s) on 8 cores. The patched DEF is
byte for byte that of ``r21_patch`` to ``r23_drc`` (SHA-256
``4f76c555...``). ``signoff run signoff/cheju_mc.toml --release`` then ran
on that build (excerpt):

::

    PASS  bench        16 of 16 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  slack        39 of 39 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       10 of 10 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 178 s
    PASS  power        4 of 4 items passed, 214 s
    PASS  lvs          10 of 10 items passed, 440 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  drc          3 of 3 items passed, 514 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 568 s
            note: not a full proof: 75 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[21], ...)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 95 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels

Nothing was open: ``signoff/pending`` has no rows. The figures equal those
of ``r22_signoff`` and ``runs/signoff.csv``:

============================ ============================================
figure                       value
============================ ============================================
change in metal only         0 cells added, removed, resized or moved;
                             42 nets rerouted; base layers, pins, pin
                             order, outline, Metal5, Via4, TopVia1,
                             TopMetal1, TopVia2 and TopMetal2 unchanged
new masks                    Via1, Metal2, Via2, Metal3, Via3, Metal4
patched paths                setup +4.116 ns slow, hold +0.235 ns fast
power, workload              70.28 mW (release 1.2: 70.27), 33.49 mW of
                             it in the SRAMs
setup WNS, slow, ``func``    +0.730 ns (inside the lane stepper)
hold WNS, fast               +0.085 ns (fill write data into an SRAM)
clock insertion, slow        2.682 ns mean
port skew, ``clk_core``      0.309 ns slow, 0.092 ns fast (0.5 ns allowed)
clock slew, typical          53 ps (150 ps allowed)
IR drop, worse rail          1.16 mV (0.096%)
throughput                   1,865 pixels per kilocycle, 17,563 cycles
die area                     2,523,697 um2, release 1.2's outline
cell area                    626,953 um2 without SRAMs, fill and decaps
DRC, LVS                     0 markers (main rules), clean
mutants                      28 of 30 and 20 of 20
planted faults               11 of 11 caught
coverage                     923 of 923 lines, 364 of 364 branches
============================ ============================================

The own checks on the same build (``make check-own``, inside ``make
signoff``) all passed: 9 of 9 scan chains flushed at their exact lengths, no
control output unknown after reset in two four-state runs, idle power 2.4%
of the sustained standard-cell power between frames and in mid-frame, the
clock tree within its bounds at three corners with every spare clock tied
off, utilization 51.5% and 58.6%, the spares with the patch's 18 as listed,
and the masks, only Via1 to Metal4 differing from release 1.2's GDS. The
hand-off views were rebuilt from the patched layout and read back; their
``MANIFEST`` names commit ``7b7852d``. The patch's timing report gave setup
+4.116, +5.274 and +5.933 ns and hold +0.660, +0.390 and +0.235 ns at the
slow, typical and fast corners. In the same clone ``make patch-selftest`` (3 cases), ``make
handoff-selftest`` (16 cases) and ``make check-own-selftest`` (9 cases) each
saw their checks fail on every spoiled input.

The extra DRC rules ran on the same DEF in ``r23_drc``.

The layout picture of this release, with the used spares marked, is in
``r21_patch``.
