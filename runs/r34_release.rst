r34_release: release 2.1 from a clean checkout
==============================================

Release 2.1 was built from a clean clone of commit ``e770ce0``: ``make
signoff`` rebuilt release 2.0's layout from commit ``81cbf40`` (``make
release-2.0``), synthesized the RTL and laid it out at 6.0 ns, ran the whole
sign-off, the own checks, the hand-off views with the abstract routed in the
test die, release 2.0's hand-off views and the comparison with them, and
passed in 21.9 minutes on 8 cores, while ``.ci/run`` ran alongside in
another clone for four of those minutes. Both final DEFs are byte for byte that of ``r28_signoff``
(SHA-256 ``a6f9af40...``), and the whole sign-off inside ``make signoff``
passed its ``record`` check against ``runs/signoff.csv`` (34 of 34):

::

    PASS  frozen       4 of 4 items passed, 61 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels
    scan: 9 passed, 0 failed
    PASS idle power: standard cells at idle take at most 2.5% of the sustained power (idle), limit 15%
    PASS tap offset slow: 0.499 to 0.560 ns after B_CLK (...), 0.110 ns at most from the planned 0.45 ns, 0.15 ns allowed
    PASS utilization final: 58.8% of the core 1895.0 x 1258.7 um for 33868 cells and SRAMs, 54 to 75% wanted
    PASS spares: 31 clusters, every unused input tied, every unused output open, ..., every cell within 280 um
    PASS handoff LEF: cheju_mc 1935.625 x 1303.815 um, 283 signal pins on their edges, VDD and VSS on TopMetal1, ...
    PASS abstract chip: 287 nets (283 to the block's pins, 4 across it on TopMetal2) routed with 0 violations ...
    PASS release 2.0: 4 layout files and 21 hand-off views byte for byte, GDS without its dates

``signoff run signoff/cheju_mc.toml --release`` then ran on that build in
10.2 minutes (excerpt):

::

    PASS  bench        16 of 16 items passed, 27 s
    PASS  frozen       4 of 4 items passed, 66 s
    PASS  slack        39 of 39 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 139 s
    PASS  power        4 of 4 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  lvs          10 of 10 items passed, 426 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  drc          3 of 3 items passed, 482 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 528 s
            note: not a full proof: 77 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[22], ...)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 66 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels

Nothing was open, and there is no ``signoff/pending``. The goals passed:
``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 85.38 (at most 88). The
figures equal those of ``r28_signoff`` and ``r33_signoff``.

``.ci/run`` passed on a clean clone of the same commit, with an empty HOME,
in 253 s. It ends with the listed miss of the bench:

::

    test=settings,zero_edge_before FAIL     0.4 s  BENCH FAIL at 172230.0 ns, cycle 28705: frame 12 started on
    settings with width 0 and height 1
    bench misses: 1 listed runs fail as listed

Release 2.1 therefore carries the fault of review row T5, as releases 1.3
and 2.0 do. The kit's extra DRC rules and the density rules were not run in
this build. The extra rules ran on the same GDS in ``r28_signoff``.
