r10_release: release 1.0 from a clean checkout
==============================================

Release 1.0 was built from a clean checkout of commit ``6a50040``:
``make signoff`` rebuilt synthesis, the layout through the ECO stage and the
GDS, ran the whole sign-off, the own checks and the hand-off views, and
passed in 19.2 minutes on 8 cores. ``signoff run signoff/cheju_mc.toml
--release`` then ran on that build in 11.2 minutes:

::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  slack        39 of 39 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 170 s
    PASS  power        4 of 4 items passed, 234 s
    PASS  ir           2 of 2 items passed, 371 s
            note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
    PASS  lvs          10 of 10 items passed, 489 s
    PASS  drc          3 of 3 items passed, 493 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 78 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open: ``signoff/pending`` has no rows. The final DEF equals the
one of ``r08_signoff`` byte for byte, so every figure equals that run's and
``runs/signoff.csv``:

============================ ============================================
figure                       value
============================ ============================================
setup WNS, slow, ``func``    +0.700 ns (``fill_prev_valid`` into
                             ``u_fill_prev.write_data[60]``)
hold WNS, fast               +0.137 ns (read address into
                             ``u_window_next.u_bank_r1_w1`` ``B_ADDR[5]``)
port skew, ``clk_core``      0.348 ns slow, 0.102 ns fast (0.5 ns allowed)
clock slew, typical          53 ps (150 ps allowed)
IR drop                      0.874 mV VDD, 0.828 mV VSS (0.073%, 0.069%)
power, workload              92.7 mW, 33.5 mW of it in the SRAMs
throughput                   1,865 pixels per kilocycle
die area                     2,523,697 um2
cell area                    679,660 um2 without SRAMs and fill
router, DRC, LVS             0 markers, 0 markers (main rules), clean
mutants                      28 of 30 and 20 of 20
planted faults               10 of 10 caught
coverage                     100% of lines and branches
============================ ============================================

The own checks on the same build (``make check-own``): 9 of 9 scan chains
flushed with their exact lengths, no control output unknown after reset in
two four-state runs, idle power 1.6% of the sustained standard-cell power
between frames and 1.6% in mid-frame, the clock tree within its insertion,
spread and fanout bounds at three corners, and utilization 54.2% at the
floorplan and 60.5% at the end. ``make check-own-selftest`` and
``make handoff-selftest`` (14 cases) showed every own check and view check
failing on its spoiled input.

``make handoff`` wrote the views into ``build/handoff`` (GDS, LEF, six
Liberty models, three SPEF files, the netlists with and without fill, the
synthesized netlist, the scan list, the constraints and the two power
reports) and read each back. Run times within ``make signoff``, from the
files' times: synthesis and the layout to GDS under 2 minutes, the sign-off
10.7, the own checks 5.5 and the hand-off views 1.

Not run: the kit's extra DRC rules, which ran apart on the same GDS in
``r09_drc`` and found nothing, and the density rules. The sign-off's ``rtl``
check judges 193 of 19,509 compare points over 20,000 random cycles rather
than by proof. ``layout.png`` shows the routed release with the grid hidden.
