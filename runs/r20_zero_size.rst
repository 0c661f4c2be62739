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
