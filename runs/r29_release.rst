r29_release: release 2.0 from a clean checkout
==============================================

Release 2.0 was built from a clean clone of commit ``81cbf40``: ``make
signoff`` rebuilt release 1.2's layout from commit ``ed04c20`` and release
1.3's patch on it from commit ``7b7852d`` (``make release-1.3``; its final
DEF is ``r24_release``'s, SHA-256 ``4f76c555...``), synthesized the RTL and
laid it out at 6.0 ns, ran the whole sign-off, the own checks and the
hand-off views, and passed in 19.6 minutes on 8 cores. The final DEF is byte
for byte that of ``r28_signoff`` (SHA-256 ``a6f9af40...``), and the whole
sign-off inside ``make signoff`` passed its ``record`` check against
``runs/signoff.csv`` (34 of 34). ``signoff run signoff/cheju_mc.toml
--release`` then ran on that build (excerpt):

::

    PASS  bench        16 of 16 items passed, 23 s
    PASS  slack        39 of 39 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  frozen       3 of 3 items passed, 147 s
    PASS  clocks       16 of 16 items passed, 148 s
    PASS  power        4 of 4 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 234 s
    PASS  ir           2 of 2 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 426 s
    PASS  drc          3 of 3 items passed, 478 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 540 s
            note: not a full proof: 77 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[22], ...)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 67 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels

Nothing was open, and there is no ``signoff/pending``. The goals passed:
``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 85.38 (at most 88). The
figures equal those of ``r28_signoff`` and ``runs/signoff.csv``. In the same
build the own checks passed (scan flush of all nine chains, four-state
reset, idle power 2.5%, the clock tree with the taps 0.499 to 0.560 ns after
their ``B_CLK`` at the slow corner, utilization, spares), and the hand-off
views were rebuilt and read back; their ``MANIFEST`` names commit
``81cbf40``. The extra DRC rules ran apart on the same layout's GDS
(``r28_signoff``).

Not run in this build: the self-tests of the own checks, which ran on the
same layout in the project's build of ``r28_signoff`` (check-own 7 cases and
the tap-plan case, hand-off 15 of 15, paths, floorplan 7 of 7, flow 1).
