r20_zero_size: settings with a zero width or height
===================================================

Release 1.3 adds a rule on the settings: a frame starts only while
``enable`` is 1 and ``width`` and ``height`` are both nonzero. Settings with a
zero size act as ``enable`` 0, so the block refuses the frame start, takes no
fill beat for it and sleeps until a later hand-over brings a nonzero size. A
frame under way ends with its own settings.

The bench is limited to twelve runs, so the cases went into ``test=settings``,
after its case with ``enable`` cleared. Each case runs a frame on good
settings, hands over the zero size (in mid-frame or between frames), offers
the next frame's first node beat and both fill links' first beats for
900 cycles, and then hands over that frame's own settings:

========== ====================== ============== ====================================
case       settings handed over   when           frame under way, then next frame
========== ====================== ============== ====================================
A          width 0, height 2      in mid-frame,  3 x 2 back to back, then 2 x 2
                                  block busy
B          width 4, height 0      between        2 x 1, then 1 x 2
                                  frames, block
                                  asleep
C          width 0, height 0      in mid-frame,  2 x 2 with quads 1,500 cycles
                                  block asleep   apart, then 3 x 1
========== ====================== ============== ====================================

During the last 600 cycles of each wait the bench holds every ready and
``pix_valid`` low, ``node_valid`` and both fill valids high on the first beat
of the next frame, and no frame may start. Sleep is seen at the ports. The
hand-over that ends the wait wakes a sleeping block, and the block takes the
waiting frame start at edge 6 counted from the first core edge after the
update edge, where an awake block takes it at edge 5. The bench now checks
edge 6 after the wait with ``enable`` at 0 too. In case C the readies must also
be low for 100 cycles before the hand-over, in mid-frame with the next quad
not yet offered, which an awake block would show with ``node_ready`` high.

Release 1.2
-----------

We ran the bench on release 1.2's RTL (commit ``b1264b5``), ``tb/run.sh`` with
every run. Only ``test=settings`` fails. Case A comes first and stops the
block, so cases B and C were also run alone, each from a copy of the bench
with the other cases taken out.

::

    test=settings                FAIL     0.3 s  BENCH FAIL at 96267.0 ns, cycle 13479: bench started frame 5 with settings 0100340a15, planned 01017a1829
    BENCH FAIL at 103830.4 ns, cycle 14538: fill link 0 left a beat it can take (frame 5, quad row 0, strip 1) for 11 cycles
    BENCH FAIL at 357107.1 ns, cycle 50001: watchdog, 5120 of 5632 pairs received, 2 quads left to send

========== ======================================================================
case       release 1.2
========== ======================================================================
A          The next frame starts at cycle 13479 on width 0 (frame 5 in the log).
           The block takes two quads, and both fill links stop at strip 1 of
           quad row 0 from cycle 14538, since a fill unit with width 0 ends
           each quad row after strip 0. No pair of the frame leaves. At the
           watchdog (cycle 50001) every ready and ``pix_valid`` are low, with
           ``node_valid`` and both fill valids high. The block does not sleep,
           because quads are in it.
B          The next frame starts at cycle 13687 on height 0, 1,120 cycles
           before its own settings are handed over. The block wakes on the node
           beat, with ``node_ready`` high in the wait, takes both quads and 110
           cycles of fill beats while the bench expects the readies low. All
           256 pairs of the frame are wrong, since it runs on the phase,
           thresholds and width handed over with the zero height, and the
           second quad leaves as quad row 0, column 1 instead of quad row 1,
           column 0. There is no hang, but the block is left inside a frame
           256 quad rows high.
C          The next frame starts at cycle 17118 on width and height 0. As in A,
           the fill links stop at strip 1 of quad row 0 (from cycle 17402), no
           pair leaves, and the run ends at the watchdog with 4864 of 5248
           pairs received. All three quads went in.
========== ======================================================================

Case C's frame under way, handed the zero size while it slept between quads,
ended on its own settings, and so did case A's. Release 1.2 takes a zero
width as 256 quads in the quad count but as no strip beyond strip 0 in the
fill units, which is the stop that the specification now describes. The
failing run stands in ``tb/pending``.

The model package then gained the rule (``frames_start``), and the bench checks
it at every frame start of every run. On release 1.2 the first line of each
case then names the size, at the same cycle as before:

::

    BENCH FAIL at 96267.0 ns, cycle 13479: frame 5 started on settings with width 0 and height 2
    BENCH FAIL at 97752.6 ns, cycle 13687: frame 5 started on settings with width 4 and height 0
    BENCH FAIL at 122256.8 ns, cycle 17118: frame 5 started on settings with width 0 and height 0

Release 1.3
-----------

The fix is one register input in ``settings_core``: the hand-over stores
``enable`` as 0 in the pending copy when the transfer register carries a zero
width or height. Frame control, the fill units and the sleep sequence are
unchanged, so a zero size now takes exactly the path of ``enable`` 0. With it
applied, every run of ``tb/run.sh`` passes, and the row in ``tb/pending`` was
removed.

::

    settings with width 0 and height 2 handed over in mid-frame
    frame 5 started at edge 6 of the hand-over that ended the zero-size wait
    settings with width 4 and height 0 handed over between frames
    frame 7 started at edge 6 of the hand-over that ended the zero-size wait
    settings with width 0 and height 0 handed over in mid-frame
    frame 9 started at edge 6 of the hand-over that ended the zero-size wait
    quads 55, pairs 7040 expected, 7040 received, fill beats 11904 and 11904
    BENCH PASS

========================== ============================== ==============================
case                       release 1.2                    release 1.3
========================== ============================== ==============================
A, width 0 in mid-frame    frame starts at cycle 13479,   frame refused, block asleep
                           fill stops at strip 1,         900 cycles, frame starts at
                           watchdog at cycle 50001        edge 6 of its hand-over
B, height 0 between frames frame starts at cycle 13687,   as A
                           256 wrong pairs, readies high
                           in the wait
C, both 0 in mid-frame     frame starts at cycle 17118,   as A
                           fill stops at strip 1,
                           watchdog at cycle 50001
frame under way            ends on its own settings       ends on its own settings
``test=settings``          FAIL                           PASS, 196 us simulated
other eleven runs          PASS                           PASS, same output
========================== ============================== ==============================

The other runs give the same output on both RTLs. We compared every log line
of the bench, ``FIGURE`` lines, cycle counts and wake-up edges included, for
the bench of release 1.2 on both RTLs (all twelve runs) and for the new bench
on both RTLs (all runs but ``test=settings``), and found no difference. The
workload still gives 1,865 pixels per kilocycle over 17,563 cycles.
``test=settings`` now simulates 196 us instead of 88 us, and all twelve runs
take 2.2 s after the 30 s build (34 s for the sign-off's ``bench`` check).

Sign-off subset with the new RTL, ``signoff run signoff/cheju_mc.toml --only
bench,coverage,mutants,faults -j 4`` (4 min 27 s):

::

    PASS  coverage     3 of 3 items passed, 35 s
            pass lines: 100 % (at least 90), 923 of 923 covered
            pass branches: 100 % (at least 90), 364 of 364 covered
    PASS  mutants      2 of 2 items passed, 159 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  faults       10 of 10 items passed, 108 s

The draw did not move: the survivors are still 21 and 24, and
``tb/formal/mutant_proofs.sh`` proves both again (6 s and 28 s), while its
selftest sees both proofs fail. No mutant was drawn in the new line, so we
put three into it by hand and ran ``test=settings`` on each. Each fails:

======================================== ====================================================
mutant of ``transfer_enable``            first failure in ``test=settings``
======================================== ====================================================
width check stuck at 1                   frame 5 started on settings with width 0 and height 2
height check stuck at 1                  node_ready high at a frame start with enable 0 or a
                                         zero width or height (cycle 18201, case B)
both checks dropped                      frame 5 started on settings with width 0 and height 2
======================================== ====================================================

The planted fault R11 is now first caught in ``test=settings``, where it keeps
the block awake through the wait with ``enable`` at 0 and the frame start is
taken at edge 5. The new checks were also seen to fail on R3.

Not checked: a zero size handed over at the edge of a frame start, whose
outcome is free, and a zero size with ``test_mode`` at 1. The sleep is seen at
the ports and by the edge of the next frame start, not at the clock gate. The
gate-level runs and the rest of the sign-off were not run.
