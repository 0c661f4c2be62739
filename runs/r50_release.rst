r50_release: release 3.2 from a clean checkout, with the three release runs
==========================================================================

``make signoff``
----------------

A clean clone of commit ``000336c``, on a machine whose build folder was
empty, ran ``make signoff`` with an empty ``HOME``. It passed in 80.9 minutes
(4,852 s); the machine was running the density runs of
``r49_density_flow`` at the same time, so this is longer than ``r48``'s
62.2 minutes.

.. code-block:: text

   SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2301 (0.4604 of the 125 C estimate)
   PASS signal em: 4392 nets within the kit's figures, worst Via1 0.1846 on net6244 (0.3693 against the 125 C estimate)
   check-em-selftest: 6 passed, 0 failed
   check-signal-em-selftest: 4 passed, 0 failed
   PASS rc compare: 2 extractions, 34149 nets, ... largest difference near the worst 0.0165 ns ... within 0.040 ns
   SIGNOFF PASS cheju_mc_compact: 32 passed; not applicable: rebuilt, levels
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2142 (0.4286 of the 125 C estimate)
   PASS signal em: 4330 nets within the kit's figures, worst Via1 0.1476 on net6932 (0.2953 against the 125 C estimate)
   check-em-selftest: 6 passed, 0 failed
   check-signal-em-selftest: 4 passed, 0 failed
   PASS rc compare: 2 extractions, 33326 nets, ... largest difference near the worst -0.0033 ns (clockgate$_331/GATE) within 0.040 ns

Both final DEFs were rebuilt byte for byte (``238a4915...`` and
``d53aae2b...``), and release 2.2's layout from its commit for the frozen
check. Each of the three sign-offs passed its record (34 of 34) and caught
28 of 30 mutants (survivors 21 and 24). The own checks of both parts passed
(scan 9 chains, reset, idle power 2.3% and 2.4% on the full part and 2.0% on
the compact part, clock-tree taps, utilization 58.9% and 69.1%, spares), as
did both hand-offs with their test dies (287 nets, 0 antenna faults).

Release runs
------------

Then, in the same build folder, with the clone moved on to ``f052d36`` (the
second filled copy of ``r49_density_flow`` and its tools note; nothing that
a sign-off reads changed), one after the other:

.. code-block:: text

   signoff run signoff/cheju_mc.toml --release          SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels (10.8 min)
   signoff run signoff/cheju_mc_140.toml --release      SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels (11.3 min)
   signoff run signoff/cheju_mc_compact.toml --release  SIGNOFF PASS cheju_mc_compact: 32 passed; not applicable: rebuilt, levels (11.4 min)

Each release run left nothing open: ``rebuilt`` and ``levels`` do not apply
to a block with no listed rebuilt view and no hardened macro, and the kit's
extra rules stay out of a release of over 10,000 cells (``make extra-drc``
ran them, ``runs/r44_compact_drc.rst``, ``runs/r40_signoff.rst``). The
6.0 ns run gave setup +0.064 ns, hold +0.128 ns and 85.61 mW, and the
compact part's +0.791 ns, +0.090 ns and 70.52 mW, as recorded; each caught
28 of 30 mutants (survivors 21 and 24).

``.ci/run`` passed on a clean clone of ``f052d36`` with an empty ``HOME`` in
13.3 minutes (``ci: full part passed, compact part passed``), with the
miniature block's fill cases, the flow fill's two among them:

.. code-block:: text

   PASS fill: 12 flow fill shapes on 6 layers in build/scripts/fill_fixture/filled_flow.gds
       FAIL fill list: build/scripts/fill_fixture/flow/flowfill_list_garbled/fill.txt:20: unread line 'Metal2 1000 2000'
   PASS flowfill_list_garbled: the check fails with 'FAIL fill list:'
   PASS flowfill_metal3_dropped: the check fails with 'FAIL fill Metal3: no fill shapes'

``make fill-flow-selftest`` passed the same two cases on each part's
kit-filled copy and fill list.

After the release runs, ``7ccd8f2`` moved the lines that the two fill steps
share into ``scripts/fill_common.py``. The full part's flow-filled copy it
writes compares equal to the one of ``r49_density_flow`` (KLayout's layout
compare), ``make fill-selftest`` passed on the full part (both cases, 14.6
minutes), and ``.ci/run`` passed on a clean clone of ``7ccd8f2`` in 13.6
minutes.
