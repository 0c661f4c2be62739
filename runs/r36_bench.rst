r36_bench: the release 2.2 bench on release 2.1's RTL and on the fix
====================================================================

``eco/bench.patch`` adds to the bench of release 2.1 what the new sentences
of ``doc/interface.rst`` (Frame starts and settings) ask for
(``tb/README.rst``, Release 2.2 bench). ``make eco-copy`` applies it with
``eco/rtl.patch`` to a copy in ``build/eco/copy``. The runs below are on
commit ``3c1b78a``: the patched bench built once against release 2.1's RTL
(``rtl/`` as it stands) and once against the patched RTL, at 6.0 ns, with
``tb/run.sh`` of the copy.

Whole runs
----------

On release 2.1's RTL two runs fail, each with the fault's first sign:

.. code-block:: text

   test=settings   FAIL  4.8 s  BENCH FAIL at 209808.0 ns, cycle 34968: frame 18 started on settings with width 0 and height 1
   test=handover   FAIL  0.4 s  BENCH FAIL at 195804.0 ns, cycle 32634: new phase after a gap, edge 5, test_mode 0: node_ready 1 at edge 4, expected 0 (frame 30, beat 0 next)

The other ten pass. On the patched RTL all twelve pass, ``test=settings`` in
2.2 s and ``test=large`` in 1.7 s, the rest under 0.5 s each, and the
workload gives 1,865 pixels per kilocycle (17,563 cycles), as before.

The 160 race cases one by one
-----------------------------

Each race case runs alone with ``+race_mode``, ``+race_start``,
``+race_kind`` and ``+race_edge`` on release 2.1's RTL. 82 of 160 fail, the
same 41 in operation and in test mode:

============================= ============================ ==================
frame start                   settings handed over         offer edges that
                                                           fail
============================= ============================ ==================
after a gap                   each of the five kinds       3 to 8
back to back                  zero width, zero height,     3 and 4
                              both, ``enable`` 0
back to back                  new phase and thresholds     3 to 5
============================= ============================ ==================

At edge 3 the beat is taken on the old copy and the frame latches the new
one: a zero size starts a frame (``frame 2 started on settings with width 0
and height 1``) and a new phase gives wrong pairs. At edge 4 ``node_ready`` is
still high for a first beat while the hand-over is pending (``node_ready 1 at
edge 4, expected 0``) and the beat is taken at once. Offered later after a
gap, release 2.1's RTL shows ``node_ready`` high at edge 4, which the
sentence "while a hand-over is pending node_ready does not rise for a
frame's first beat" forbids, although nothing is offered there. On the
patched RTL all 160 pass.

Sign-off's bench checks
-----------------------

``signoff run signoff/cheju_mc_eco.toml`` (``r37_signoff``) runs the patched
bench on the patched RTL, on the synthesized netlist and on the fixed
layout's netlist from four starts: every run passes. Its planted faults
catch 14 of 14: the eleven of the review on the patched RTL and
``t5_frame_start_race`` (release 2.1's logic back), ``e1_copy_held_alone``
(the acknowledge on the second stage) and ``e3_hold_on_frame_at_start``.
Coverage is 100% of lines and branches. Mutants: 27 of 30 and 20 of 20,
with 21 and 24 as before and 15, which ``make mutant-proofs`` shows to
change no output (``tb/README.rst``, Mutants).

Not run: the late synchronizer edge (request at edge 3, landing at 5), which
a simulation without a setup window cannot make; races against the last
quad of a frame of two or more quads; a start on a block woken by the
hand-over offered other than at edges 4 and 6.
