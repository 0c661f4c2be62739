r08_signoff: the whole sign-off with the chip's feed, planted faults and hold margin
====================================================================================

The layout of ``r07_hold_eco`` was signed off whole, with ``--record``, on a
configuration that adds three things to ``r05_signoff``: the IR analysis fed
only where the chip's TopMetal2 straps cross the block's TopMetal1 pins
(``signoff/cheju_mc.supply.toml``, 162 points for each net), ten planted
faults (``tests/faults/``), and the bench that kills mutant 17. Every check
passed:

::

    PASS  slack        39 of 39 items passed, 97 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 156 s
            note: survivor 21 (all): rtl/synchronizer.sv:14: u_settings_ring.u_acknowledge_sync.stage2 is never reset
            note: survivor 24 (all): rtl/interpolator.sv:329: u_interpolator.pair_fits is never reset
    PASS  power        4 of 4 items passed, 229 s
    PASS  ir           2 of 2 items passed, 362 s
            note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
    PASS  drc          3 of 3 items passed, 459 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 462 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 74 s
    SIGNOFF PASS cheju_mc: 30 passed; not applicable: frozen, rebuilt, levels, record

======================== ============ ============ ============
figure, mode ``func``    slow         typical      fast
======================== ============ ============ ============
setup WNS                +0.700 ns    +1.585 ns    +2.092 ns
hold WNS                 +0.407 ns    +0.240 ns    +0.137 ns
port skew, ``clk_core``  0.348 ns     0.186 ns     0.102 ns
======================== ============ ============ ============

============================ ==================== ====================
figure                       ``r05_signoff``      ``r08_signoff``
============================ ==================== ====================
setup WNS, slow              +0.752 ns            +0.700 ns
hold WNS, fast               +0.030 ns            +0.137 ns
cell area                    672,912 um2          679,660 um2
wire length                  2,264 mm             2,270 mm
IR drop, VDD                 0.83 mV, all pins    0.87 mV (0.073%), strap crossings
IR drop, VSS                 n/a                  0.83 mV (0.069%), strap crossings
power, workload              92.4 mW              92.7 mW
mutants caught               27 of 30, 20 of 20   28 of 30, 20 of 20
planted faults caught        none listed          10 of 10
die area                     2,523,697 um2        2,523,697 um2 (goal met)
throughput                   1,865 per kilocycle  1,865 per kilocycle
============================ ==================== ====================

The worst setup path is now the fill link's input ``fill_prev_valid`` into
``u_fill_prev.write_data[60]``, and the worst hold path the read address
into ``u_window_next.u_bank_r1_w1.u_sram/B_ADDR[5]`` at the fast corner. The
two surviving mutants change no port in operation (``tb/README.rst``, and
``make mutant-proofs``). The own checks passed on this layout
(``make check-own``): every scan chain, four-state reset, idle power at 1.6%
of the sustained standard-cell power both between frames and in mid-frame,
the clock tree and utilization.

Not run here: the kit's extra DRC rules (``r09_drc``) and its density rules,
which the block leaves to the chip's fill. ``r10_release/layout.png`` shows
this layout, which the release run rebuilt unchanged.
