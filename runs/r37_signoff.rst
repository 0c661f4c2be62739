r37_signoff: the whole sign-off of release 2.2
==============================================

The fixed layout of ``r35_metal`` (final DEF ``abbabe9b...``) went through
``signoff run signoff/cheju_mc_eco.toml --record -j 10`` on commit
``cfb89d1``, with the patched copy of the RTL and bench (``eco/rtl.patch``,
``eco/bench.patch``) in ``build/eco/copy`` and its synthesized netlist in
``build/eco/synth``. ``[frozen]`` starts from release 2.0's final DEF,
rebuilt in place by ``make layout``. It took 23.2 minutes and passed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  crossings    6 of 6 items passed, 123 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       10 of 10 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 274 s
    PASS  clocks       16 of 16 items passed, 274 s
    PASS  sdc          21 of 21 items passed, 277 s
    PASS  gatesim      24 of 24 items passed, 413 s
    PASS  power        4 of 4 items passed, 462 s
    PASS  lvs          10 of 10 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1247 s
    PASS  rtl          7 of 7 items passed, 1315 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       14 of 14 items passed, 169 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheju_mc_eco: 31 passed; not applicable: rebuilt, levels, record

The frozen check's figures: 0 cells added, removed, resized or moved, 19
nets rerouted, and base layers, pins, pin order, outline, Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes each. ``equiv``
proves the fixed layout equal to the patched RTL's synthesized netlist
register by register, and ``rtl`` to the patched RTL (186 of 19,512 points
on random cycles, as in earlier runs).

========================== ================= ================= ==========
figure                     release 2.0       release 2.2       limit
                           (``r33_signoff``) (this run)
========================== ================= ================= ==========
setup, slow corner         +0.208 ns         +0.208 ns         0
hold, fast corner          +0.123 ns         +0.123 ns         0
workload power             85.38 mW          85.40 mW          88 mW
IR drop, worse rail        0.125%            0.125%            3%
synthesized cells          23,269            23,276            -
wire                       2,013,340 um      2,015,290 um      -
mutants                    28 of 30, 20/20   27 of 30, 20/20   26, 14
planted faults             11 of 11          14 of 14          all
coverage, lines/branches   100%, 100%        100%, 100%        90%
throughput                 1,865             1,865             1,100
========================== ================= ================= ==========

The worst setup and hold paths are release 2.0's, so the fix changes
neither. The mutant draw differs from release 2.0's because the patched RTL
has one register more. Its survivors are 21 and 24, which ``make
mutant-proofs`` proves as before, and 15, which makes pixel 1's x clamp
compare against 118 and still clamp to 119, so no input shows it; the new
proof ``clamp_bound`` shows it (``tb/README.rst``, Mutants). In the
sign-off's own count the figure stays 27 of 30 against its bar of 26.

After the run, on the same layout
---------------------------------

* ``make check-own``: scan shift through the nine traced chains (chain 2 at
  693 flops), chain lengths against the stitched ones, four-state reset,
  idle power 2.6% of the sustained standard-cell power, clock tree at three
  corners with the fix's flop on the synchronizer's leaf, utilization, the
  spare check with the fix's table, and the masks (six differ, Via1 to
  Metal4): all pass.
* ``make metal-timing``: the changed endpoints as in ``r35_metal``.
* ``make eco-correlation`` compares the fix's own extraction (LEF cut
  resistance, capacitance times 1.12) with the sign-off's at the slow
  corner. Fitted cut resistance is 20.0 against 20.0 to 20.1 ohm, and the
  fix's setup slack differs from the sign-off's by at most +0.018 ns on the
  748 endpoints within 1 ns of the worst and +0.079 ns over all 15,855
  (median -0.014 ns). Release 2.0's ECO stage read up to 0.20 and 0.31 ns
  optimistic (``r31_eco_rc``), so the extraction fix of the plan closes
  that gap; the remaining difference is the extractors' split between
  ground and coupling capacitance.

Not run: the kit's extra DRC rules and the density rules, as in every
release of this size.
