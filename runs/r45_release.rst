r45_release: release 3.1 and release 3.0 from a clean checkout
===============================================================

First run
---------

A fresh clone of commit ``94479dd``, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff``. It stopped after 56.6 minutes with one
failed check:

.. code-block:: text

   SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels
   ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cheju_mc_compact: run once with --record, and commit it
   SIGNOFF FAIL cheju_mc_compact (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The compact part's recorded figures (``r43_compact_signoff``) were
committed after ``94479dd``, in ``62b3325``, so the clean checkout had no
rows to compare with. Every other check passed. The run had already shown
the rest of ``make signoff``: release 3.0's final DEF byte for byte
(``238a4915...``) and release 2.2's (``abbabe9b...``), both sign-offs of the
full part with their record, the full part's own checks (idle 2.3% at
6.0 ns and 2.4% at 7.142 ns, utilization 58.9%), its extraction comparison
(0.0165 ns) and hand-off with the test die (0 antenna faults), and the
compact part's final DEF byte for byte (``d53aae2b...``).

Second run
----------

A fresh clone of commit ``01f9639``, which holds the compact part's record,
ran ``make signoff`` the same way. It passed in 58.7 minutes (3,521 s) and
made, in order:

* release 3.0's layout from the RTL (final DEF ``238a4915...``, byte for
  byte as in ``r40_signoff``) and release 2.2's from its commit
  (``abbabe9b...``) for the frozen check;
* ``signoff run signoff/cheju_mc.toml`` and ``signoff run
  signoff/cheju_mc_140.toml``: SIGNOFF PASS, 32 passed each, record 34 of
  34, mutants 28 of 30 in both;
* the full part's own checks (scan 9 chains, reset, idle 2.3% and 2.4%,
  clock tree, utilization 58.9%, spares), ``make eco-correlation`` (0.0165
  ns within 0.04 ns) and ``make handoff`` with the test die (287 nets, 0
  antenna faults);
* the compact part's layout (final DEF ``d53aae2b...``, byte for byte as
  in ``r43_compact_signoff``) and ``signoff run
  signoff/cheju_mc_compact.toml``: SIGNOFF PASS, 32 passed, record 34 of
  34, mutants 28 of 30;
* the compact part's own checks:

.. code-block:: text

   scan: 9 passed, 0 failed
   RESET PASS
   PASS idle power: standard cells at idle take at most 2.0% of the sustained power (idle), limit 15%
   clock-tree slow: 9 passed, 0 failed
   PASS utilization final: 69.1% of the core 1753.9 x 1149.1 um for 33428 cells and SRAMs, 58 to 75% wanted
   PASS spares: 25 clusters, ... every cell within 280 um
   PASS rc compare: ... largest difference near the worst -0.0033 ns (clockgate$_331/GATE) within 0.040 ns
   PASS abstract chip: 287 nets ... routed with 0 violations ..., 0 nets over the antenna ratio

Then, in the same checkout, one after the other:

.. code-block:: text

   signoff run signoff/cheju_mc.toml --release          SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels (15.9 min)
   signoff run signoff/cheju_mc_140.toml --release      SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels (13.0 min)
   signoff run signoff/cheju_mc_compact.toml --release  SIGNOFF PASS cheju_mc_compact: 32 passed; not applicable: rebuilt, levels (13.6 min)

Each release run left nothing open; the kit's extra rules stay out of a
release of over 10,000 cells, and ``make extra-drc`` ran them
(``runs/r44_compact_drc.rst``, ``runs/r40_signoff.rst``).

``.ci/run`` passed on a clean clone of ``2ca5852`` with an empty ``HOME`` in
17.3 minutes, both parts' checks side by side (``ci: full part passed,
compact part passed``). ``01f9639`` changed only the extraction comparison's
self-test after it. The self-tests ``make PART=compact check-own-selftest``,
``handoff-selftest`` (15 cases), ``eco-correlation-selftest`` and
``check-floorplan-selftest`` (9 cases) passed in the working tree, as did
``make eco-correlation-selftest`` on the full part.
