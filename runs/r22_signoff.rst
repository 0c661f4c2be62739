r22_signoff: the whole sign-off of release 1.3's patched layout
===============================================================

The patched layout of ``r21_patch`` was signed off twice in the project's
build of commit ``914ae7c`` with this release's documents: first by ``make
signoff`` (18.7 minutes on 8 cores, with the own checks, the hand-off and
the patch's timing report), then by ``signoff run signoff/cheju_mc.toml
--record``, which wrote ``runs/signoff.csv`` again. Both passed every
check. The recording run (excerpt):

::

    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  slack        39 of 39 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  frozen       10 of 10 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 152 s
    PASS  power        4 of 4 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  lvs          10 of 10 items passed, 400 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  drc          3 of 3 items passed, 455 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 515 s
            note: not a full proof: 183 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[10], ...)
    PASS  faults       10 of 10 items passed, 70 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: rebuilt, levels, record

The earlier run of ``make signoff`` compared its figures with release 1.2's
record and passed ``record`` (34 of 34 items). Against release 1.2
(``r17_signoff``), three recorded figures moved: the workload power from
70.2715 to 70.2771 mW, the synthesized cells from 23,133 to 23,145 (the new
RTL's netlist, ``files.synth``) and the wire length from 1,875.4 to
1,880.8 mm, the patch's 5.4 mm. Setup, hold, skew and IR drop are release
1.2's to the picosecond, since no path that bounds them was touched:

======================== ============ ============ ============
figure, mode ``func``    slow         typical      fast
======================== ============ ============ ============
setup WNS                +0.730 ns    +1.609 ns    +2.111 ns
hold WNS                 +0.210 ns    +0.160 ns    +0.085 ns
port skew, ``clk_core``  0.309 ns     0.167 ns     0.092 ns
======================== ============ ============ ============

============================ ==================== ====================
figure                       ``r17_signoff`` 1.2  ``r22_signoff`` 1.3
============================ ==================== ====================
power, workload              70.27 mW             70.28 mW (goal 78)
of it standard cells         36.78 mW             36.79 mW
setup WNS, slow              +0.730 ns            +0.730 ns
hold WNS, fast               +0.085 ns            +0.085 ns
clock insertion, mean, slow  2.682 ns             2.682 ns
clock slew, typical          53 ps                53 ps
synthesized cells            23,133               23,145
cell area                    626,953 um2          626,953 um2
IR drop, worse rail          0.096% (1.16 mV)     0.096% (1.16 mV)
throughput                   1,865 per kilocycle  1,865 per kilocycle
mutants caught               28 of 30, 20 of 20   28 of 30, 20 of 20
coverage, lines, branches    100%, 100%           100% of 923, 100% of 364
============================ ==================== ====================

The own checks of ``make signoff`` all passed: nine scan chains flushed at
their exact lengths (the chains are release 1.2's, read from its scan
report), no unknown control output after reset, idle power 2.4% of the
workload's standard-cell power between frames and in mid-frame (0.88 mW of
36.99 mW in the check's own run), the clock tree (insertion 2.709 ns at
most at the slow corner, spread -0.115 to +0.145 ns, 30 spare clock pins on
no clock), utilization 51.5% and 58.6%, the spares with the patch as listed,
and the masks (``r21_patch``). The hand-off views were rebuilt from the
patched layout and read back: the LEF (283 signal pins on their edges), six
timing models, and the netlists with 33,569 cells, 522 spares tied and 18
used as the spare table gives, nine scan chains through 5,656 flops, three
SPEF files and two mode constraints. ``make check-own-selftest``, ``make
handoff-selftest`` (16 cases) and ``make patch-selftest`` each saw their
checks fail on every spoiled input. One hand-off case, a SPEF cut after its
second net, named the net ``*2``, which the patched layout's SPEF no longer
has, so it now cuts after the second net whatever its number.
