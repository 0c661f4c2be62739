r12_signoff: the whole sign-off of release 1.1's layout
=======================================================

Layout E of ``r11_gating`` (commit ``dcce753``) was signed off whole, with
``--record``, on a configuration that adds two items to ``r08_signoff``: the
goal ``power_mw`` at most 78, and the frozen check of pins, pin order and
outline against release 1.0's final layout, which ``make release-1.0``
rebuilt from commit ``6a50040``. Every check passed (excerpt):

::

    PASS  bench        16 of 16 items passed, 15 s
    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        39 of 39 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  clocks       16 of 16 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 146 s
    PASS  frozen       3 of 3 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 154 s
            note: survivor 21 (all): rtl/synchronizer.sv:14: u_settings_ring.u_acknowledge_sync.stage2 is never reset
            note: survivor 24 (all): rtl/interpolator.sv:329: u_interpolator.pair_fits is never reset
    PASS  power        4 of 4 items passed, 182 s
    PASS  ir           2 of 2 items passed, 291 s
    PASS  lvs          10 of 10 items passed, 422 s
    PASS  drc          3 of 3 items passed, 429 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 516 s
            note: not a full proof: 83 of 19509 compare points rest on 20000 random cycles (u_blend.next_product[22], u_blend.next_product[35], u_blend.next_product[36] and 80 more)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 57 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheju_mc: 31 passed; not applicable: rebuilt, levels, record

======================== ============ ============ ============
figure, mode ``func``    slow         typical      fast
======================== ============ ============ ============
setup WNS                +0.718 ns    +1.727 ns    +2.185 ns
hold WNS                 +0.357 ns    +0.223 ns    +0.120 ns
port skew, ``clk_core``  0.294 ns     0.160 ns     0.090 ns
======================== ============ ============ ============

============================ ==================== ====================
figure                       ``r08_signoff`` 1.0  ``r12_signoff`` 1.1
============================ ==================== ====================
power, workload              92.67 mW             70.58 mW (goal 78)
of it standard cells         59.18 mW             37.09 mW
setup WNS, slow              +0.700 ns            +0.718 ns
hold WNS, fast               +0.137 ns            +0.120 ns
clock insertion, mean, slow  2.394 ns             2.457 ns
clock skew, slow             0.468 ns             0.439 ns
clock slew, typical          53 ps                55 ps
synthesized cells            32,401               22,682
cell area                    679,658 um2          619,451 um2
wire length                  2,270 mm             1,913 mm
IR drop, worse rail          0.073%               0.071% (0.85 mV)
die area                     2,523,697 um2        2,523,697 um2
pins, pin order, outline     (start)              as release 1.0
throughput                   1,865 per kilocycle  1,865 per kilocycle
mutants caught               28 of 30, 20 of 20   28 of 30, 20 of 20
planted faults caught        10 of 10             10 of 10
============================ ==================== ====================

The worst setup path is inside the interpolator's lane stepper
(``value0[1]`` to ``value0[22]``); at the typical and fast corners it is the
fill valid into the enable of ``clockgate$_356``. The worst hold path is the
read enable into ``u_window_next.u_bank_r1_w1.u_sram/B_REN`` at the fast
corner. The rtl check now rests 83 compare points on random cycles, against
193 in release 1.0.

The own checks passed on this layout (``make check-own``): every scan chain
flushed at its exact length (691 or 692 shifts on ``clk_core``, 125 on
``clk_ring``), the four-state reset, idle power at 2.4% of the sustained
standard-cell power both between frames and in mid-frame (0.886 of 37.25 mW
in its own windows), the clock tree at three corners and utilization (51.3%
at the floorplan, 58.3% final). ``make handoff`` rebuilt and read back every
view, and ``make handoff-selftest`` passed 14 of 14 spoiled cases; the pin
order table (``make handoff-pins``) is the same as release 1.0's, line for
line.

Not run here: the kit's extra DRC rules (``r13_drc``) and its density rules,
which the block leaves to the chip's fill.
