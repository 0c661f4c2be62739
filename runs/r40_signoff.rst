r40_signoff: release 3.0's layout, signed off at 6.0 ns and at 7.142 ns
=======================================================================

Commit ``0025c17`` (RTL ``ec2a006``, bench ``3cb27c8``), ``make layout
THREADS=8``, then ``signoff run signoff/cheju_mc.toml --record -j 10`` and
``signoff run signoff/cheju_mc_140.toml --record -j 10`` on the same final
DEF (sha256 ``238a4915...``), GDS and netlist. Both gave SIGNOFF PASS, 31
checks each, with ``rebuilt`` and ``levels`` not applicable.

Layout
------

The layout is new from the folded RTL (23,276 synthesized cells, 5,657
registers), inside release 2.2's pins, pin order and outline, with the
plan's floorplan, grid, clock tree, scan, 558 spares in 31 clusters and
decaps. Two changes of the flow go in:

* An antenna diode (``sg13g2_antennanp``) for each of the 214 inputs, placed
  after the tree's repair in the core's edge next to its pin and fixed
  before global routing (``flow/input_diodes.tcl``). The first try put each
  diode beside the input's first cell, which left some up to 1,337 um from
  their pins (the scan inputs drive their first flops directly, and the
  fill links' input buffers sit below the fill registers' region). Next to
  the pins, the diodes in the fill registers' region were first pushed 200
  um out of it by legalization, until they joined its group. All 214 now
  lie 21 to 31 um from their pins.
* The ECO stage's extraction fix. Its log shows the cut layers set back to
  the LEF (Via1 to Via4 20 ohm a cut, was 2), and it repairs with a 0.04 ns
  setup margin on SPEF scaled per corner.

=================================== ================ ================
stage                               setup, ns        hold, ns
=================================== ================ ================
global route (flow's estimate)      +0.087           n/a
ECO stage, before its repair        +0.030           +0.045
ECO stage, after (1,153 cells new   +0.040           +0.129
or resized, 1,696 nets rerouted)
sign-off, 6.0 ns                    +0.064           +0.128
sign-off, 7.142 ns                  +1.206           +0.128
=================================== ================ ================

Global routing ended with 9 edges over capacity (2 horizontal, 1 vertical
at most), and detailed routing with 0 markers after 7 passes.

``make eco-correlation`` timed the ECO stage's last extraction and the
sign-off's slow-corner SPEF in the open timer:

.. code-block:: text

   endpoints         median   90%      99%     largest  smallest  mean
   all 15856         -0.0127  -0.0015  0.0144  0.0630   -0.0994   -0.0215
   875 under 1.0 ns  -0.0180  0.0142   0.0159  0.0165   -0.0994   -0.0278
   PASS rc compare: ... largest difference near the worst 0.0165 ns (u_window_prev.tap_r0_w0[10]$_DFF_P_/D) within 0.040 ns

So the ECO stage now reads the endpoints near the worst at most 0.017 ns
better than the sign-off, against 0.200 ns on release 2.0
(``runs/r31_eco_rc.rst``), and on the mean 0.028 ns worse. ``make
eco-correlation-selftest`` failed the comparison on a SPEF cut short and on
a margin of 1 ps.

Worst paths
-----------

The five worst setup endpoints of ``clk_core`` at the slow corner are the
same at both clocks, from the sign-off's ``setup.rpt``:

================================== ======== ========
endpoint, from ``fill_next_valid``  6.0 ns   7.142 ns
================================== ======== ========
``clockgate$_329`` (enable)        +0.064   +1.206
``u_fill_next.fill_ready``         +0.068   +1.210
``clockgate$_330`` (enable)        +0.076   +1.218
``clockgate$_338`` (enable)        +0.077   +1.219
``clockgate$_327`` (enable)        +0.084   +1.226
================================== ======== ========

Each is the class of review row S2. The input delay of 3.9 ns counts from
the port registers' mean clock arrival (about 2.9 ns at the slow corner),
the valid passes the input buffer, a nand and an inverter tree of four
stages that fans it out to the fill unit's clock gates, and a clock gate's
own clock arrives about 1.6 ns before its registers' and takes 0.20 ns of
setup. The recovery checks of the core reset's synchronizer into
``pix_pos`` and the read enables are next (+0.564 ns at 6.0 ns), and the
worst hold is +0.128 ns at the fast corner, from a window's data valid into
a tap clock gate.

Sign-off
--------

========================= ========================== ==========================
figure                    ``cheju_mc`` (6.0 ns)      ``cheju_mc_140`` (7.142 ns)
========================= ========================== ==========================
setup, slow corner        +0.064 ns                  +1.206 ns
hold, fast corner         +0.128 ns                  +0.128 ns
workload power            85.61 mW (goal 88)         71.94 mW (goal 74)
throughput                1,865 pixels/kilocycle     1,865
IR drop, worse rail       0.132% (1.58 mV, VSS)      the same
frozen, against 2.2       pins, pin order, outline   the same
                          0 changes
bench, gate level         12 of 12 on RTL,           the same at 7.142 ns
                          synthesized and routed
coverage                  100% lines, 100% branches  the same
mutants                   28 of 30 (21, 24 survive), 27 of 30 (15, 21, 24),
                          20 of 20                   20 of 20
faults                    14 of 14                   14 of 14
DRC, LVS, antenna         clean                      clean
========================= ========================== ==========================

The frozen check lists 5,357 cells added, 5,084 removed and 37,631 nets
rerouted against release 2.2, since the layout is new; only pins, pin
order and outline are held. The ``rtl`` check proved 5,488 of 5,674
register next states and left 186 compare points to 64 random runs of
20,000 cycles. Mutant 15 (pixel 1's x clamp bound) changes no output, which
``make mutant-proofs`` proves; the sign-off's own proof decided it in the
6.0 ns run and not in the 7.142 ns run.

Own checks and hand-off
-----------------------

.. code-block:: text

   PASS chain 0: 757 bits arrived after exactly 691 shifts   (9 chains, 691 or 692 flops, ring chain 125)
   RESET PASS                                                 (seeds 1 and 2)
   PASS idle power: ... at most 2.3% of the sustained power (idle), limit 15%     (6.0 ns)
   PASS idle power: ... at most 2.4% of the sustained power (idle), limit 15%     (7.142 ns)
   PASS tap offset slow: 0.473 to 0.534 ns after B_CLK ..., 0.084 ns at most from the planned 0.45 ns, 0.15 ns allowed
   PASS utilization final: 58.9% of the core 1895.0 x 1258.7 um for 34335 cells and SRAMs, 54 to 75% wanted
   PASS spares: 31 clusters, every unused input tied, ... none moved, every cell within 280 um
   PASS handoff netlist: 34335 cells and 107930 fill and decap cells, ... 558 spare cells tied and 0 used ..., 3 SPEF files and 4 mode constraints read
   PASS abstract chip: 287 nets (283 to the block's pins, 4 across it on TopMetal2) routed with 0 violations ..., 0 nets over the antenna ratio

The clock tree's insertion at the slow corner is 2.792 ns at most, its
spread -0.163 to +0.107 ns about the mean. ``make
check-own-selftest`` (8 spoiled cases), ``make handoff-selftest`` (16 of 16
and the test die's 3 of 3, the abstract without diode areas among them: 26
nets over the antenna ratio) passed.

Extra DRC rules
---------------

``make extra-drc`` ran the kit's whole rule set without density on the GDS
in 85 minutes. It found 6 markers, all of rule M2.c1 (Metal2 end-cap
enclosure of Via1) and all inside the kit's SRAM cell
``RM_IHPSG13_2P_ROWDEC6``, twice in each of three placements of it, and
none in the block's own shapes. The sign-off reads the SRAM as a black box.
The target fails on them, as it is written to.

Not run: the density rules; the kit's extra rules on the GDS of the trial
layouts before the diodes moved to the pins.

.. image:: r40_signoff/layout.png
