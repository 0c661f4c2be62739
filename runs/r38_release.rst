r38_release: release 2.2 from a clean checkout
==============================================

A fresh clone of commit ``f06e06d``, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff THREADS=8``. It passed in 56.9 minutes
(3,412 s) and made, in order:

* release 2.0's layout in place from the RTL (final DEF ``a6f9af40...``),
  the synthesis of the patched copy, and ``make metal`` on that layout
  (final DEF ``abbabe9b...``, as in ``r35_metal`` and ``r37_signoff``);
* release 2.0's layout rebuilt from commit ``81cbf40`` for the frozen
  check of ``signoff/cheju_mc.toml``;
* ``signoff run signoff/cheju_mc.toml``: SIGNOFF PASS cheju_mc, 32 passed,
  record 34 of 34;
* ``make eco-faults`` and ``signoff run signoff/cheju_mc_eco.toml``:
  SIGNOFF PASS cheju_mc_eco, 32 passed, record 34 of 34 against the figures
  of ``r37_signoff``;
* ``make check-own`` on the fixed layout, every check passing:

::

    scan: 9 passed, 0 failed
    RESET PASS
    PASS idle power: standard cells at idle take at most 2.6% of the sustained power (idle), limit 15%
    clock-tree slow: 9 passed, 0 failed
    PASS utilization final: 58.8% of the core 1895.0 x 1258.7 um for 33868 cells and SRAMs, 54 to 75% wanted
    PASS spares: 31 clusters, every unused input tied, every unused output open, the patch as listed, none on a chain but the patch's flops, none moved, every cell within 280 um
    PASS masks: only Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3 may differ, and only such layers do
    PASS scan lengths: 9 chains as stitched, chain 2 longer by spare_c12_flop

* ``make metal-timing`` (the whole block after the fix: setup +0.176 ns at
  the slow corner, hold +0.127 ns at the fast corner, as before it) and
  ``make eco-correlation`` (``PASS rc compare``, figures as in
  ``r37_signoff``);
* ``make handoff``: every view written from the fixed layout and read back,
  and the abstract routed in the test die (287 nets, 0 violations);
* ``make check-release-2.0``: release 2.0's DEF, GDS and netlists byte for
  byte as its commit builds them;
* ``make handoff-release-2.0``: 3 of 21 views the same as release 2.0's,
  the three SDC files. The GDS, LEF (the same lines, the supply pins in the
  other order), netlists, SPEF, the twelve timing models, the scan list
  (chain 2 one flop longer), the spare table (seven spares used), the
  synthesized netlist (now the patched RTL's) and both power reports
  differ, because the layout's metal and the netlist changed.

Then ``signoff run signoff/cheju_mc_eco.toml --release -j 14`` in the same
checkout took 21.3 minutes (1,277 s) and gave::

    SIGNOFF PASS cheju_mc_eco: 32 passed; not applicable: rebuilt, levels

``make handoff-selftest`` (16 spoiled cases, each failing) ran on the same
views in the working tree. ``.ci/run`` passed on a clean clone of
``f06e06d`` in 722 s with an empty ``HOME``, with the ECO configuration's
checks. Not run: the kit's extra DRC rules and density rules.
