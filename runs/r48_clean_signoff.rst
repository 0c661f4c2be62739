r48_clean_signoff: release 3.2's checks from a clean checkout
=============================================================

A clean clone of commit ``25e60db``, with an empty ``HOME``, ran ``make
signoff`` in 62.2 minutes (3,734 s, 283 CPU minutes). An earlier clean run
of ``301ec01`` stopped at the supply check's self-test, whose case folder a
continued make line had emptied (four cases failed); ``25e60db`` fixes that
and changes nothing else.

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS cheju_mc: 32 passed; not applicable: rebuilt, levels
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS cheju_mc_140: 32 passed; not applicable: rebuilt, levels
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2301 (0.4604 of the 125 C estimate)
   PASS signal em: 4392 nets within the kit's figures, worst Via1 0.1846 on net6244 (0.3693 against the 125 C estimate)
   check-em-selftest: 6 passed, 0 failed
   check-signal-em-selftest: 4 passed, 0 failed
   SIGNOFF PASS cheju_mc_compact: 32 passed; not applicable: rebuilt, levels
   PASS em: every supply segment and via within the kit's figure, worst Metal1 at 0.2142 (0.4286 of the 125 C estimate)
   PASS signal em: 4330 nets within the kit's figures, worst Via1 0.1476 on net6932 (0.2953 against the 125 C estimate)
   check-em-selftest: 6 passed, 0 failed
   check-signal-em-selftest: 4 passed, 0 failed

Both final DEFs were rebuilt byte for byte (``238a4915...`` and
``d53aae2b...``), so no layout changed in release 3.2. Both parts' own
checks, extraction comparisons, hand-offs and test dies passed in the same
run.

``.ci/run`` passed on a clean clone of ``301ec01`` in 16.6 minutes and of
``25e60db`` in 12.2 minutes, with the miniature self-tests of the supply
check (6 of 6), the signal screen (4 of 4) and the fill step (2 of 2).

Not run: the three ``--release`` runs of ``cheju_mc``, ``cheju_mc_140`` and
``cheju_mc_compact`` on this commit; release 3.1's (``r45_release``) ran on
the same layouts and configurations.
