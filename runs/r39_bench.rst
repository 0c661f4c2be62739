r39_bench: new frame-start races on release 3.0's RTL and on release 2.1's
==========================================================================

The bench starts as release 2.2's patched bench, folded into ``tb/`` (commit
``5acd47c``), and only gains cases where release 2.2 listed its weak points
(``tb/README.rst``, Release 3.0 cases). Commit ``3cb27c8`` adds them:

* ``test=handover``: 32 frame starts offered at edges 1 to 8 of a hand-over
  to a block that the hand-over woke, asleep on an ``enable`` 0 copy or
  between frames, with a zero width and with a new phase.
* ``test=handover``: 64 races against the last quad of a frame of two or
  three quads, with a zero width and with ``enable`` 0, at edges 1 to 8, once
  with the last quad's first beat at the edge and once with the next frame
  back to back behind it. Every later frame is checked against the model.
* ``test=settings``: 56 races at the late synchronizer edge. The bench
  stretches one low phase of ``clk_ring`` so that ``ring_update`` lands
  exactly on a core edge, which the simulator resolves by catching the
  request one edge late, so the copy lands at edge 5 and a waiting start is
  taken at edge 7. A force on the synchronizer's first stage gave the same
  edges in all 56 cases, but the sign-off's bench may not reach inside the
  design and the netlists lack that name, so the committed cases drive the
  ports only.

``git diff --stat 5acd47c -- tb/``::

    tb/README.rst     | 347 ++++++++++++++++++++++++++++++++-------------
    tb/cheju_mc_tb.sv | 411 +++++++++++++++++++++++++++++++++++++++++++++---------
    tb/misses.txt     |   1 -
    3 files changed, 599 insertions(+), 160 deletions(-)

Release 2.2's 160 races and every other case print the same lines as before.

On release 3.0's RTL
--------------------

All twelve runs pass at 6.0 ns and at 7.142 ns. At 6.0 ns ``test=settings``
takes 2.8 s (about 563,000 cycles), ``test=handover`` 2.4 s and
``test=large`` 1.2 s, the rest 0.2 s or less.

On release 2.1's RTL
--------------------

With ``BENCH_RTL`` pointing at release 2.1's ``rtl/``, ``test=settings`` and
``test=handover`` fail as whole runs, already in release 2.2's cases. Run one
at a time, 27 of the 120 new selections fail:

=============== ======== ==========================================================
set             failing  where
=============== ======== ==========================================================
last quad       4 of 32  back to back at edge 3 (the frame latches the zero-size
                         copy and a fill link stalls) and edge 4 (``node_ready``
                         still high)
late edge       22 of 56 after a gap, every kind at edges 4 to 8; back to back
                         at edges 4 and 5, and 6 for the new phase
woken block     1 of 32  between frames, a new phase offered at edge 1, taken at
                         edge 5
=============== ======== ==========================================================

The others pass on release 2.1 too, because the fault cannot show there: a
block that only the hand-over woke opens its readies at edge 5 in both
releases, and a last quad whose first beat meets the hand-over is followed
by a frame start at edge 8 or later, when release 2.1 has also landed the
copy.

Sign-off groups
---------------

``signoff run signoff/cheju_mc.toml --only lock,design,bench,coverage,mutants,faults``
and the same with ``signoff/cheju_mc_140.toml``, in a worktree without the
locked limits (``lock`` not applicable there):

=================== ================= =================
group               6.0 ns            7.142 ns
=================== ================= =================
bench               12 of 12          12 of 12
coverage            100% lines (928), 100% and 100%
                    100% branches
                    (366)
mutants, all        28 of 30          27 of 30
mutants, control    20 of 20          20 of 20
faults              14 of 14          14 of 14
=================== ================= =================

The survivors are mutants 15, 21 and 24, and ``make mutant-proofs`` proves
that none of them can change an output. The sign-off's own proof of mutant
15 decides it in some runs and not in others, so the count moves between 27
and 28 from run to run on the same RTL and bench.

Not run here: the gate-level runs of the new cases (the whole sign-offs,
``runs/r40_signoff.rst``); the late edge in test mode, and with a second
update at the next ring edge; a race against the wait for the frame before
the last.
