r32_bench: updates that wait, and zero sizes at the frame-start edges
=====================================================================

Release 2.0 left two gaps in the bench. The sign-off's mutant 2
(``u_settings_ring.hold[13]`` inverted where a waiting update starts its
hand-over, ``rtl/settings_ring.sv`` line 83) survived at 6.0 ns, and the
zero-size settings had no case at the exact edge of a frame start nor in test
mode. The bench gains cases in two of its runs and changes none of the
others. The RTL is release 2.0's.

Updates that wait
-----------------

``test=handover`` now ends with twelve repetitions of updates that wait for
the hand-over in progress: a second update at the next ring edge, a second
update two ring edges later after a shift, or updates at both edges so that
the third replaces the waiting one. Before each repetition the bench holds
``clk_ring`` low for part of a core period, so that the first update comes
1/24, 3/24 and so on up to 23/24 of a core period after a rising edge of
``clk_core``. Each is followed by a frame of 2 x 1 or 1 x 2 quads whose node
vectors sit exactly on the split thresholds, so that every bit of the held
copy shows in its pairs (``tb/README.rst``, Hand-overs and wake-ups). Run
time of ``test=handover`` rose from 98 to 195 us simulated, and the twelve
runs together from 1.567 s to 1.888 s of simulation (``rtl_simulation_s`` of
``r28_signoff`` and of this run).

The sign-off's ``mutants`` check at 6.0 ns (``signoff run ... --only
lock,design,bench,coverage,mutants,faults``):

::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 105 s
    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    2,all,caught,test=handover,"rtl/settings_ring.sv:83: u_settings_ring.hold[13] inverted in 'end else if (start_waiting) begin' ..."
    BENCH FAIL at 102990.0 ns, cycle 17165: pair 3456: got 8885ac73 at 000080 ..., expected 8881ac73 at 000080
    (quad row 0, column 1, row 0, pair 0, leaf 8)

The first failure comes in the first repetition. The same check on a copy of
the project whose ``design.json`` gives ``clk_core`` 7.142 ns, the 140 MHz
grade's clock, with the same bench:

::

    PASS  bench        16 of 16 items passed, 13 s
            clk_core: period_ns is 7.142; the runs applied 7.142 ns
    PASS  mutants      2 of 2 items passed, 82 s
    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    2,all,caught,test=handover,"rtl/settings_ring.sv:83: u_settings_ring.hold[13] inverted ..."
    BENCH FAIL at 11884.3 ns, cycle 1664: pair 288: got 906c6f96 at 000084 ..., expected 90726f96 at 000084

At 7.142 ns the older waiting update of ``test=handover`` fails first, as it
did in release 1.3, and the new part alone fails too (below).

Survivors 21 and 24 stay, and ``make mutant-proofs`` proves both.

The bits of the waiting copy
----------------------------

Once, outside the repository, each of the 39 bits of the waiting copy was
inverted alone in the ``start_waiting`` branch of a copy of
``rtl/settings_ring.sv``, and ``test=handover`` ran at 6.0 ns, whole and with
only its new part (a hook in a copy of the bench that skips the older
cases). Every bit fails the new part on its own:

============== ============= ====================================================================
bits           field         first failure of the new part alone
============== ============= ====================================================================
0              enable        no progress after 8,000 cycles, 2 quads to send
1 to 8         threshold0    a pair differs from the model (pair 128 or 260)
9 to 16        threshold1    a pair differs from the model (pair 256 or 288)
17 to 22       phase         a pair differs from the model (pair 128)
23 to 30       width         fill link 0 takes a beat of the next frame before it starts, or
                             no progress (bit 24, width 0)
31 to 38       height        the same (bit 31, height 0: no progress)
============== ============= ====================================================================

The older part of ``test=handover`` alone misses bits 1, 2, 4, 9, 10, 11 and
13 at 6.0 ns, so the new part is the only one that shows them. A second
build that took the bit from a plusarg ran the new part alone with seeds 2
to 21 at both periods: all 1,560 mutated runs failed and every run without a
mutant passed. No bit is left that no output shows.

Zero sizes at the frame-start edges
-----------------------------------

``test=settings`` now ends with hand-overs of zero-size settings aimed at a
frame start. A frame of 2 x 1 quads runs on its own settings while the zero
width, the zero height or both are shifted in. Once its last quad is in and
``node_ready`` is high for the next frame start, the bench pulses
``ring_update`` and offers the next frame's first beat exactly at one edge of
that hand-over, counted from the first core edge after the update edge. An
awake block takes a frame start that waits on a hand-over at edge 5, so edge
5 is where the new copy reaches a frame start. Each case runs with
``test_mode`` at 0 and at 1:

===== ========================= ====================================== =========================
edge  new copy                  expected                               release 2.0's RTL
===== ========================= ====================================== =========================
4     one edge after the beat   beat taken, frame on its own settings  beat taken, frame on the
                                                                       zero-size copy: fails
5     at the beat               order free: taken on its own settings, refused, then the block
                                or refused                             sleeps: passes
6     one edge before the beat  refused, the block sleeps with every   as expected: passes
                                ready and ``pix_valid`` low, the next
                                valid settings start the frame at
                                edge 6 of their hand-over
===== ========================= ====================================== =========================

The twelve cases at edges 5 and 6 are in every run of ``test=settings``. At
edge 4 the RTL takes the beat, because ``node_ready`` for it was set from the
copy two edges before, and then latches the frame's settings one edge after
the beat, from the new copy. With a zero width the fill links stop at strip 1
and the run ends at the watchdog, and with a zero height the pairs are wrong:

::

    test=settings,zero_edge_before FAIL     0.7 s  BENCH FAIL at 172230.0 ns, cycle 28705:
    frame 12 started on settings with width 0 and height 1

This is a fault of the RTL since release 1.3, and release 2.1 keeps it,
since the release keeps release 2.0's RTL and layout. The six cases at edge
4 run only with ``+zero_edge_before``, and ``make bench-misses`` runs them
as a listed miss (it passes while they fail). ``doc/plan.rst`` (Next layout)
gives the fault and the change for the next RTL, which a copy of the RTL
passed in the simulator with all twelve runs and the edge-4 cases.

On release 1.2's enable
-----------------------

``tb/run.sh`` with ``BENCH_RTL`` at release 1.2's RTL (commit ``ed04c20``)
and ``test=settings`` alone fails at the older case A, as in
``r20_zero_size``, and so does the planted fault
``h6_zero_size_starts_frame`` on release 2.0's RTL, with the same log:

::

    test=settings                FAIL     0.2 s  BENCH FAIL at 83766.0 ns, cycle 13961: frame 5 started on
    settings with width 0 and height 2

In a copy of the bench without the three older zero-size cases, both fail
at the first new case, zero width at edge 5, which release 1.2 takes and
runs with a width of 0:

::

    settings with width 0 and height 1 handed over with test_mode 0, frame 5 offered at edge 5
    frame 5 started at edge 5 of the hand-over of width 0 and height 1, checked on its own settings
    BENCH FAIL at 78450.0 ns, cycle 13075: fill link 0 left a beat it can take (frame 5, quad row 0,
    strip 1) for 11 cycles

Earlier copies of the bench, with each case alone, showed release 1.2
taking every aimed beat at edges 4, 5 and 6. The sign-off's ``faults``
check catches all 11 planted faults, H6 first in ``test=settings``.

Coverage stays at 100% of lines (923) and branches (364).

Not checked
-----------

The bench cannot see the hand-over itself, so that an update waits rests on
the two acknowledge flops on the ring side. At these clocks the waiting path
is taken at every phase, so the phases make the case robust rather than
decide the kill. The edge convention (edge 5) is the bench's, since the
specification bounds the hand-over and gives no edge. Refusals are judged at
the ports, not at the clock gate. Gate-level runs of the new cases come with
the whole sign-off (``r33_signoff``). The per-bit study and the release 1.2
copies without the older cases are one-off runs, not kept in CI.
