r17_signoff: the whole sign-off of release 1.2's layout
=======================================================

Layout B of ``r15_spares`` was signed off whole, with ``--record``, on a
configuration whose frozen check now holds pins, pin order and outline to
release 1.1's final layout (rebuilt by ``make release-1.1`` from commit
``55df77b``, byte for byte the DEF of ``r14_release``). Every check passed
(excerpt):

::

    PASS  structure    6 of 6 items passed, 23 s
    PASS  slack        39 of 39 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  frozen       3 of 3 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 205 s
    PASS  power        4 of 4 items passed, 263 s
    PASS  lvs          10 of 10 items passed, 459 s
    PASS  drc          3 of 3 items passed, 496 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 509 s
    PASS  rtl          7 of 7 items passed, 575 s
            note: not a full proof: 182 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[10], ...)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: rebuilt, levels, record

======================== ============ ============ ============
figure, mode ``func``    slow         typical      fast
======================== ============ ============ ============
setup WNS                +0.730 ns    +1.606 ns    +2.110 ns
hold WNS                 +0.210 ns    +0.160 ns    +0.085 ns
port skew, ``clk_core``  0.310 ns     0.167 ns     0.092 ns
======================== ============ ============ ============

============================ ==================== ====================
figure                       ``r12_signoff`` 1.1  ``r17_signoff`` 1.2
============================ ==================== ====================
power, workload              70.58 mW             70.27 mW (goal 78)
of it standard cells         37.09 mW             36.78 mW
setup WNS, slow              +0.718 ns            +0.730 ns
hold WNS, fast               +0.120 ns            +0.085 ns
clock insertion, mean, slow  2.457 ns             2.682 ns
clock skew, slow             0.439 ns             0.466 ns
clock slew, typical          55 ps                53 ps
synthesized cells            22,682               23,133
cell area                    619,451 um2          626,953 um2
wire length                  1,913 mm             1,875 mm
IR drop, worse rail          0.071% (0.85 mV)     0.096% (1.16 mV)
pins, pin order, outline     as release 1.0       as release 1.1
throughput                   1,865 per kilocycle  1,865 per kilocycle
mutants caught               28 of 30, 20 of 20   28 of 30, 20 of 20
============================ ==================== ====================

The frozen check found 0 changes in pins, pin order and outline. The logic
is not held (``signoff/cheju_mc.toml``): a run with it reported 5,231
changes against release 1.1, from ``scan_out[0] (its cell or an input
differs)`` on, since the chains are stitched again and registers change
gates. The ``rtl`` check rests 182 compare points on random cycles here, and
77 in the run of the same layout before it; the proof's share varies from
run to run, and every run passed.

The earlier whole run of the same layout, before the configuration's
comments changed, gave the same figures. The own checks passed on this
layout once the clock-tree and flow checks set the spare flops' tied clock
pins apart (``make check-own``: scan, reset, idle power 2.4% in both
windows, clock tree, utilization 51.5% at the floorplan and 58.6% final,
spares).

Not checked here: the kit's extra DRC rules (``r18_drc``) and the density
rules.
