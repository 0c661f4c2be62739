r33_signoff: the whole sign-off of release 2.0's layout with the new bench
==========================================================================

The layout is release 2.0's: the flow rebuilt it from the RTL and scripts of
commit ``31a63d2``, which differ from release 2.0's only outside the flow,
and its final DEF is again ``a6f9af40...``. The sign-off ran as
``signoff run signoff/cheju_mc.toml --record -j 8`` with the bench of
``r32_bench`` and the ``[frozen]`` start of release 2.0's final netlist,
rebuilt by ``make release-2.0`` from commit ``81cbf40``. It took 11.7
minutes and passed (excerpt):

::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  frozen       4 of 4 items passed, 53 s
    PASS  slack        39 of 39 items passed, 61 s
    PASS  clocks       16 of 16 items passed, 114 s
    PASS  power        4 of 4 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 423 s
    PASS  lvs          10 of 10 items passed, 481 s
    PASS  rtl          7 of 7 items passed, 488 s
            note: not a full proof: 77 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[22], ...)
    PASS  routing      6 of 6 items passed, 527 s
    PASS  drc          3 of 3 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 580 s
            note: survivor 21 (all): rtl/synchronizer.sv:14: u_settings_ring.u_acknowledge_sync.stage2 is never reset
            note: survivor 24 (all): rtl/interpolator.sv:329: u_interpolator.pair_fits is never reset
    PASS  ir           2 of 2 items passed, 603 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 93 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: rebuilt, levels, record

The figures written to ``runs/signoff.csv`` equal those of ``r28_signoff``
to the last digit, so the file is unchanged. Mutant 2 is caught by
``test=handover`` (28 of 30, 20 of 20), and the gate-level runs of the new
cases passed from all four starts on both netlists. The bench's ring clock
reads 40.0 and 40.01 ns, from the twelve stretched low phases of
``test=handover``.

Timing, in ns, as in ``r28_signoff``:

==================== ========= ========= ========= ========= ========= =========
mode                 setup     setup     setup     hold      hold      hold
                     slow      typical   fast      slow      typical   fast
==================== ========= ========= ========= ========= ========= =========
``func``             +0.208    +0.843    +1.194    +0.380    +0.218    +0.123
``shift``            +19.564   +20.952   +21.704   +0.380    +0.218    +0.123
==================== ========= ========= ========= ========= ========= =========

Port skew 0.089 ns, power 85.38 mW on the workload, IR drop 0.125% on the
worse rail, setup path ``fill_prev_valid`` to ``clockgate$_344/GATE``.

In the same build ``make check-own`` passed: the scan flush of all nine
chains at their exact lengths, the four-state reset check, idle power 2.5%,
the clock tree with the taps 0.499 to 0.560 ns after their ``B_CLK`` at the
slow corner, utilization 51.5% and 58.8%, and the spares. ``make handoff``
rebuilt and read back every view, and ``make handoff-chip`` and ``make
check-release-2.0`` passed:

::

    PASS abstract chip: 287 nets (283 to the block's pins, 4 across it on TopMetal2) routed with 0 violations ...
    PASS release 2.0: 4 layout files and 21 hand-off views byte for byte, GDS without its dates

``make handoff-selftest`` passed 15 of 15 spoiled views and both spoiled
abstracts, ``make check-release-2.0-selftest`` failed the check on a diode
moved by one site, and ``make bench-misses`` listed its one run as failing.
``layout.png`` was drawn again from this run's DEF and is byte for byte
``r28_signoff``'s.

Not run: the kit's extra DRC rules (they ran on this GDS in
``r28_signoff``), the density rules, and the path tables by class, which
depend only on the layout and the sign-off's extraction and are those of
``r28_signoff``.
