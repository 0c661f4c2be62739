Cheju-MC integration notes
==========================

Cheju-MC is delivered as one flat hard macro, ``cheju_mc``, on IHP SG13G2. It
runs at 166.7 MHz on ``clk_core``, and the full part, one set of masks, is
signed off both at that clock and at the specification's 140 MHz. It holds
eight 256x32 two-port SRAMs and takes its settings over a serial ring on
``clk_ring``. The outline is 1,935.625 by
1,303.815 um (2,523,697 um2), and the core inside it 1,895.0 by 1,258.7 um.
The ports and the settings ring are specified in ``interface.rst``, and the
floorplan, clocking and budgets in ``plan.rst``. These notes collect what the
chip needs beyond the views themselves. A chip at 140 MHz that can take a
smaller outline takes the compact part, described next. The rest of these
notes hold for both parts where the compact section does not say otherwise.

Release 4.1 mends two races between the self-test and a core reset alone,
times the hand-off's corner views on the sign-off's scaled wires and lays
both parts out again (Release 4.1 against release 4.0). Release 4.0 added a
self-test of the eight SRAMs, run from three new test pins, to both parts
and laid both out again in their outlines (Release 4.0 against releases 3.0
and 3.1, Memory self-test). Release 3.2 added the
current-density and metal-density analyses (Supply straps, Fill and
density); its layouts were those of releases 3.0 and 3.1.

Release 4.1 against release 4.0
-------------------------------

Release 4.1 is release 4.0 with two mends to the self-test's crossings and
new corner views. Both parts are laid out anew in the same outlines, with
every pin in its place and order, so every mask and every view is new. A
chip on release 4.0 takes release 4.1 of the same part with no change.

* Self-test start: the ring side samples and arms ``mbist_start`` and
  raises the request in flops that a reset of either domain clears. After a
  core reset alone the pin must be seen low again before a rise starts a
  run, as after a ring reset, and a start raised just before such a reset
  no longer starts a run that holds the readies low.
* Self-test result: the core gives its result as a pass and a fail level,
  each through a synchronizer of its own, so a ``mbist_done`` that rises as
  a core reset meets the end of a run carries that run's ``mbist_fail``.
* Timing views: each corner's SPEF and timing models are made on the
  extraction scaled as the sign-off scales it (Views).
* Unchanged: the function with ``mbist_start`` at 0, still proved equal to
  release 3.0's RTL, the pins, outlines, supply straps, port budgets,
  clocks and modes, and the self-test's algorithm and run length.
* Scan: the ring chain holds four more flops and the core chains one more;
  the flags and the record sit at the places given under Memory self-test.

Release 4.0 against releases 3.0 and 3.1
----------------------------------------

Release 4.0 is release 3.0's function with a March C- self-test of the
eight SRAMs through their own BIST inputs. Both parts are laid out anew, so
every mask and every view is new. A chip on release 3.0 or 3.1 takes the
part of the same outline with the same pins, and ties ``mbist_start`` low
if it does not use the self-test.

* Function: with ``mbist_start`` at 0 every output and every functional SRAM
  pin equals release 3.0's RTL, and the self-test's run flag and every BIST
  enable stay 0 from reset (``make rtl-equivalence``). The register map of
  the settings ring is unchanged.
* New pins: ``mbist_start`` (input), ``mbist_done`` and ``mbist_fail``
  (outputs), on Metal2 at the south edge after the last pin of release 3.x,
  on ``clk_ring`` with the ring ports' 16 ns budgets. ``mbist_start`` has
  its antenna diode like every input.
* Unchanged: every other pin, its shape, place and order, the outline and
  core of each part, the supply pins and straps, the keep-outs, the port
  budgets, the resets, the clocks and the two modes. The frozen check of each
  part's sign-off compares the pins, their order and the outline with release
  3.0's (full) or release 3.1's (compact) final DEF, with the three new pins
  as its only exceptions.
* Scan: the same nine chains and ports, each about 86 flops longer, with the
  self-test's registers in them; their order inside is new
  (``cheju_mc_scan.txt``). The flags and the first-mismatch record sit at the
  places given under Memory self-test.
* Changed views: all of them, and the committed ``cheju_mc.sdc``, which
  budgets the three pins.

Compact part (release 3.1) against release 3.0
----------------------------------------------

The compact part is release 3.0's RTL in a die of 1,794.24 by 1,194.48 um
(2,143,184 um2, 85% of release 3.0's), laid out and signed off at 7.142 ns
only (``signoff/cheju_mc_compact.toml``). Its views come from ``make
PART=compact handoff`` in ``build/compact/handoff``.

* Unchanged: the function, the ports, the order of the pins along each edge
  and their layers and shapes, the port budgets, the resets, the ring
  register map, the scan ports and the 7.142 ns constraints
  (``cheju_mc_140_func.sdc``, ``cheju_mc_140_shift.sdc``). The timing
  budgets are those of release 3.0 at 7.142 ns.
* New: the outline, the core (1,753.92 by 1,149.12 um from (20.16, 22.68)),
  the pin places, the SRAM places, the supply pins' places, the chip's
  strap plan, every mask and every view. There is no 6.0 ns view.

The pins keep their edges and order and are packed into the compact part's
spine and band (``cheju_mc_pins.txt`` in the hand-off lists every pin with
its place):

====== ===== ======= ======================== =========
edge   pins  layer   span, um                 pitch, um
====== ===== ======= ======================== =========
north  132   Metal2  x = 743.52 to 1,050.72   0.96 min
south  31    Metal2  x = 743.52 to 1,053.60   0.96 min
west   66    Metal3  y = 420.42 to 674.10     0.84 min
east   57    Metal3  y = 536.34 to 755.58     0.84 min
====== ===== ======= ======================== =========

The supply pins are the TopMetal1 straps of release 3.0's grid on the
smaller core, 25 for each net: VDD at x = 7.66, 71.56 + 75.6k (k = 0 to 22)
and 1,786.58 um, VSS at x = 14.66, 33.76 + 75.6k and 1,779.58 um. The chip
crosses them with six TopMetal2 straps of each net, 10 um wide at a 190 um
pitch, and puts TopVia2 arrays at every crossing with a pin of its own net:

============ =========== ========= ==================================================
net          width       pitch     strap centres (y, from the block's origin)
============ =========== ========= ==================================================
VDD          10 um       190 um    100, 290, 480, 670, 860, 1,050 um
VSS          10 um       190 um    195, 385, 575, 765, 955, 1,145 um
============ =========== ========= ==================================================

The sign-off analyses the block's own drop from exactly these 150 crossings
of each net (``signoff/cheju_mc_compact.supply.toml``, written by
``scripts/supply_sources.py`` from the compact part's routed layout): 1.14
mV, 0.095% of the supply on the worse rail in release 4.1. The compact part draws 69.60 mW on
the sustained workload at 7.142 ns (33.49 mW of it in the SRAMs), 59 mA
from 1.2 V, so the six straps of each net drop less than release 3.0's
along their shorter length, and the chip keeps about 2.5% of the 3%.

At the fast corner on the 7.142 ns workload the compact part draws 66.75 mA
on each net (88.1 mW in release 4.1), at most 0.78 mA through one crossing, about 11.1 mA
on each of the six straps of a net. Its worst current-density ratio is 0.195 in release 4.1 (0.214 in release 3.1)
(Metal1, 0.39 of the 125 C estimate), and each SRAM draws 4.2 mA; the
signal screen's worst is 0.209 in release 4.1 (0.148 in release 3.1,
``runs/r46_current_density.rst``; ``runs/r54_release.rst``).

Its standard cells draw 2.0% of their workload power at idle and in
mid-frame idle (``idle_power.rpt``, ``full_load_power.rpt``). The scan
chains keep the full part's ports, with 777 to 778 flops (ring chain 137)
in release 4.1, in an order of their own (``cheju_mc_scan.txt``). 25 spare clusters (450
cells, ``cheju_mc_spares.txt``) reach every cell within 280 um, and none is
used. Every input has its antenna diode, and the test die of ``make
PART=compact handoff-chip`` routes every pin with no antenna fault.

Release 3.0 against release 2.2
-------------------------------

Release 3.0 is a new layout with release 2.2's function, so every mask is
new. A chip on release 2.2 or 1.3 takes it with the same pins.

* Function: release 2.2's, now in the RTL and proved equal to release 2.2's
  patched RTL (``make rtl-equivalence``). The ring's timing is release 2.2's:
  a hand-over takes at most 3 ``clk_ring`` and 5 ``clk_core`` cycles.
* Clocks: the same netlist, DEF and GDS are signed off at 6.0 ns
  (``signoff/cheju_mc.toml``) and at 7.142 ns (``signoff/cheju_mc_140.toml``),
  each with its own constraints and power figure. A chip at 140 MHz uses
  ``cheju_mc_140_func.sdc`` and ``cheju_mc_140_shift.sdc`` and the
  ``_140`` power reports; the timing models, LEF, GDS, netlists and SPEF
  serve both.
* Antenna diodes: every input has a diode (``sg13g2_antennanp``) in the
  core's edge within 31 um of its pin, so the LEF gives each input a diode
  area (``ANTENNADIFFAREA``) and the chip's wire to an input needs no diode
  of its own. The clock and reset inputs have one too, with no cost seen in
  the clock tree's timing or the reset check. The test die of ``make
  handoff-chip`` routes every pin with no antenna fault (five in release
  2.0's).
* Unchanged: the pins, their order and shapes, the outline and core, the
  supply pins and straps, the keep-outs, the port budgets, the resets and
  the ring register map. The scan chains keep their ports and flush lengths
  within one flop, but their order inside is new (``cheju_mc_scan.txt``).
  No spare is used.
* Changed views: all but the LEF's pin lines, which now carry the diode
  areas, and the committed ``cheju_mc.sdc``.

Release 2.2 against release 2.0
-------------------------------

Release 2.2 is release 2.0 with one change of function made in metal only,
so a chip whose base masks carry release 2.0 takes it with new metal masks.

* The rule: every frame runs on the copy of the settings that allowed its
  start, and a frame start offered while a hand-over is pending waits for
  the new copy (Settings ring, below). Releases 1.3 to 2.1 could start a
  frame on one copy and run it on the next, so a zero size could start a
  frame and stop the fill links.
* Timing of the ring: a hand-over lands one core cycle later than before,
  at most 3 ``clk_ring`` and 5 ``clk_core`` cycles after ``ring_update``,
  and a frame start that waits for it is taken two core cycles after the
  landing. Nothing else at the ports moves.
* Masks: release 2.0's base layers are unchanged, and so are Metal1,
  Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2. Via1, Metal2,
  Via2, Metal3, Via3 and Metal4 differ, so six masks are new
  (``runs/r35_metal.rst``, ``make check-masks`` in release 2.2's checkout).
* Cells: no cell is added, removed, moved or resized. Seven spares of
  clusters 11, 12 and 21 are used; ``cheju_mc_spares.txt`` marks them with
  their function and pins. The spare flop of cluster 12 now holds state and
  joins scan chain 2, which grows from 692 to 693 flops
  (``cheju_mc_scan.txt``).
* Unchanged: the LEF's pins, shapes and obstructions (the file lists the
  same lines; only the two supply pins come in the other order), the
  outline and core, the supply pins and straps, the keep-outs, the ports'
  budgets, both clocks and resets, and both mode constraints.
* Changed views: the GDS, both netlists, the SPEF, the timing models (their
  arcs stay within a few ps, since no port path changes), the scan list,
  the spare table, both power reports and ``cheju_mc_synth.v``, now the
  patched RTL's synthesized netlist, which the sign-off proves equal to the
  fixed layout register by register. ``make handoff-release-2.0`` (in release
  2.2's checkout) lists each
  view as the same as release 2.0's or not; the three SDC files are the
  same. The timing models move by at most a few ps.
* Power and timing: 85.40 mW on the workload (release 2.0: 85.38 mW), setup
  +0.208 ns at the slow corner and hold +0.123 ns at the fast corner, the
  same worst paths as release 2.0.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 changes no view. Its RTL, constraints, layout, netlists and
hand-off views are release 2.0's byte for byte (the GDS but for the dates
in its headers), which ``make check-release-2.0`` in release 2.2's checkout
showed against release 2.0's layout rebuilt from its commit. What the release adds is the
testbench's new cases, the abstract routed in a test die (Routing to the
pins, below) and its findings on antennas, and the records.

Release 2.0 against release 1.3
-------------------------------

Release 2.0 is the 166.7 MHz grade of the same block. Its RTL is release
1.3's, so it behaves as release 1.3 at every port, but the layout is new, so
a chip takes it as a new macro in release 1.3's place.

* Clock: ``clk_core`` at 6.0 ns in ``func``, from 7.142 ns. Scan shift at
  25 MHz and ``clk_ring`` at 40 ns are unchanged, and so are the port
  budgets in ns (Port budgets, below), so the chip's side of every link
  keeps the same external delays. Each reset is bounded to one core period,
  now 6.0 ns.
* Power: 85.38 mW on the sustained workload at 6.0 ns (standard cells
  45.52 mW, SRAMs 39.86 mW), against 70.28 mW at 7.142 ns, so 2% more
  energy a workload. Idle takes 1.16 mW, 2.5% of the workload's
  standard-cell power (Idle and power, below).
* Masks: every mask is new. The cells, their places, the wiring and the
  spare clusters (31 of them, 558 cells, none used) follow the new layout.
* Unchanged: the pins, their layers, shapes and order, the outline and
  core, the supply pins and straps, the keep-outs, both resets, the ring
  register map and the function. The sign-off's frozen check holds pins,
  pin order and outline to release 1.3's layout.
* Changed views: the timing models at all corners (new insertion delays,
  mean about 2.6 ns at the slow corner against 2.7 ns), the SPEF, the
  netlists, the scan chains (same count and lengths, new order and ends, no
  end on a tap register) and the spare table.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 is release 1.2 with one change of function made in metal only,
so a chip whose base masks carry release 1.2 takes it with new metal masks.

* The rule: settings with a zero ``width`` or ``height`` act as ``enable``
  0 (Settings ring, below). Release 1.2 could stop on a zero width until a
  core reset.
* Masks: release 1.2's base layers are unchanged, and so are Metal1,
  Metal5, Via4, TopVia1, TopMetal1 and TopVia2 and TopMetal2. Via1, Metal2,
  Via2, Metal3, Via3 and Metal4 differ, so six masks are new. The per-layer
  comparison of the two GDS files is in ``runs/r21_patch.rst``
  (``make check-masks`` in release 1.3's checkout).
* Cells: no cell is added, removed, moved or resized. 18 spares of clusters
  24 and 29 are used; ``cheju_mc_spares.txt`` marks them with their
  function and lists their pins, and the other 522 spares stay tied.
* Unchanged: the LEF, the pins, the outline and core, the supply pins and
  straps, the keep-outs, the ports' budgets, both clocks and both resets, the
  scan chains and their order.
* Changed: the netlists, the SPEF and the timing models, through the 40 nets
  that the patch routes. The patched paths are clock crossings from
  ``clk_ring`` into the pending copy, timed to one core period, with at
  least 4.1 ns of setup slack at the slow corner. ``cheju_mc_synth.v`` is
  now the new RTL's synthesized netlist, which the sign-off proves equal to
  the patched layout register by register; the layout's cells are release
  1.2's.
* The LEF has release 1.2's pins, shapes and obstructions; only the order
  of the two supply pins in the file differs.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 is a drop-in replacement for release 1.1 that brings spare cells
for metal-only fixes and decoupling capacitance of its own.

* Unchanged: the outline and core, every signal pin (layer, shape, place and
  order along each edge), the supply pins and straps, the keep-outs, the
  ports' function and budgets, both clocks and both resets. The sign-off's
  frozen check holds pins, pin order and outline to release 1.1's final
  layout, which ``make release-1.1`` rebuilds from its commit. The LEF is
  release 1.1's line for line but for the pins' antenna figures, which
  follow the new wiring inside.
* New: 540 spare cells in 30 clusters, every cell of the block within 280 um
  (x + y) of one, listed in ``cheju_mc_spares.txt`` with their cells, places
  and tie nets. A metal-only fix lifts a spare's inputs from their tie and
  wires its output. The spares are in the netlists and the GDS, tied off,
  and on no scan chain (``plan.rst``, Spare cells).
* New: 60,057 decap cells, about 2.1 nF between ``VDD`` and ``VSS``, in the
  row gaps beside the clock tree, in front of the SRAM pins and across the
  rows. They are physical cells like the fill and are left out of
  ``cheju_mc_nofill.v`` (``plan.rst``, Decoupling capacitance).
* Changed: the timing models, SPEF, netlists and GDS, since the block was laid
  out again; the scan chains' order inside (same ports, lengths within one
  flop); and 35 of release 1.1's clock gates, open in 98% of the workload's
  cycles, are gone. The workload power is 70.27 mW (release 1.1: 70.58 mW),
  the decaps' leakage (0.05 mW) and the spares' included.
* Timing at the ports: the clock insertion delay at the slow corner is 2.682
  ns on average (2.457 ns in release 1.1), which the models carry, and the
  port registers lie within 0.310 ns of the mean arrival (0.294 ns). The
  chip's clock tree balanced to release 1.1's models should be checked
  against the new ones.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 is a drop-in replacement for release 1.0 at lower power.

* Unchanged: the outline and core, every signal pin (layer, shape, place and
  order along each edge), the supply pins and straps, the keep-outs, the
  ports' function and budgets, both clocks and both resets. The sign-off's
  frozen check holds pins, pin order and outline to release 1.0's final
  layout, which ``make release-1.0`` rebuilds from its commit. A chip that
  has placed release 1.0's LEF can take release 1.1's in its place.
* Changed: the timing models, SPEF, netlists and GDS, since the inside of the
  block was laid out again; the power, which fell from 92.67 to 70.58 mW on
  the workload (standard cells from 59.18 to 37.09 mW, SRAMs unchanged at
  33.49 mW); and the scan chains' order inside, with the same ports and
  lengths within one flop.
* Why: synthesis now gates the clock of every register that holds under an
  enable, 654 gates on 5,073 registers (``plan.rst``, Register clock gates).
  Every gate takes ``scan_en`` as its test enable, so scan shift still clocks
  every register.
* Timing at the ports: the clock insertion delay at the slow corner is 2.457
  ns on average (2.394 ns in release 1.0), which the models carry, and the
  port registers lie within 0.294 ns of the mean arrival (0.348 ns). The
  chip's clock tree balanced to release 1.0's models should be checked
  against the new ones.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout, the one that sign-off reads, and ``make signoff`` ends with it. It
reads every view back and fails if one cannot be made or read.
``MANIFEST`` lists the files with their checksums and the commit they were
built from.

========================== ============================================ ==========================
file                       content                                      built by
========================== ============================================ ==========================
``cheju_mc.gds``           the routed block with the kit's SRAM         ``make layout``
                           layouts merged in, without metal fill
``cheju_mc.lef``           abstract: outline, pins, obstructions        ``make handoff``
``cheju_mc_func_*.lib``    timing models of mode ``func`` at the        ``make handoff``
                           slow, typical and fast corners
``cheju_mc_shift_*.lib``   timing models of mode ``shift``, the same    ``make handoff``
                           corners
``cheju_mc_*.spef``        extracted parasitics at the slow, typical    ``make handoff``
                           and fast corners
``cheju_mc.v``             routed netlist with the fill and decap cells ``make handoff``
``cheju_mc_nofill.v``      routed netlist without them, for simulation  ``make handoff``
                           and LVS at the chip
``cheju_mc_synth.v``       synthesized netlist of the RTL,              ``make synth``
                           before scan insertion
``cheju_mc_scan.txt``      scan chains in shift order                   ``make handoff``
``cheju_mc_spares.txt``    spare cells: cell, place, tie of each input, ``make handoff``
                           and for a used spare its function and pins
``cheju_mc_func.sdc``      constraints of mode ``func`` at 6.0 ns as    ``make handoff``
                           the timer reads them on the final layout
``cheju_mc_shift.sdc``     the same for mode ``shift``                  ``make handoff``
``cheju_mc.sdc``           constraints of both modes as committed       ``constraints/``
``cheju_mc_140*.sdc``      the same three at 7.142 ns                   ``make handoff``, ``constraints/``
``idle_power.rpt``         power at idle between frames, at 6.0 ns      ``make check-power-idle``
``full_load_power.rpt``    power on the sustained workload, at 6.0 ns   ``make check-power-idle``
``*_power_140.rpt``        the same two at 7.142 ns                     ``make check-power-idle-140``
========================== ============================================ ==========================

``make PART=compact handoff`` writes the compact part's views into
``build/compact/handoff/`` with the same names, at 7.142 ns only: no
``cheju_mc_func.sdc``, ``cheju_mc_shift.sdc`` or ``_140`` power reports,
``idle_power.rpt`` and ``full_load_power.rpt`` at 7.142 ns, and
``cheju_mc_pins.txt``, the places of the signal pins along each edge.

After the layout and its power check, ``make handoff`` takes under a minute
with four threads, and the power check before it about four minutes. ``make handoff-selftest`` spoils one view at a time
(the cases ``tests/cases/handoff_*.case``) and shows that the read-back checks
fail on each. It takes about five minutes.

The GDS contains the eight SRAM instances with the kit's full layout, about
2.3 million shapes under each, and no fill shapes. The kit needs no well-tap
cells, so the two netlists differ only in the fill cells. Both keep the 214
antenna diodes of the inputs, which LVS needs.

The timing models are written in one session for each mode and corner,
because with several corners loaded the fast model takes the slow
clock-to-output. They are timed from a copy of the constraints without the
driving cells, so that the chip's own drivers count once. Each has both
clock pins with their insertion delays, setup, hold and clock-to-output arcs
against ``clk_core`` and ``clk_ring``, and the outline's area. In both modes
``scan_en`` and ``test_mode`` are held constant, so no model has arcs for
them.

The kit has the SRAM's fast view at -55 C only (``fast_1p32V_m55C``), so the
fast models, like the sign-off's fast corner, pair it with the cells at
-40 C. No port arc passes through an SRAM, because every port is registered
next to its pin. Written with the SRAM's typical view instead, the fast model
kept every setup, hold, clock-to-output and clock-tree arc and changed only
the minimum period and pulse width of ``clk_core``, which the SRAM sets
(2.80 ns against 3.45 ns). So the chip's hold analysis at the block's ports
rests on the cells at -40 C alone. The hold paths into and out of the SRAMs
lie inside the block and were signed off with the -55 C view. A chip that
times the block flat at the fast corner has to load that view too.

Each SPEF file is the nominal extraction with its capacitance scaled as the
sign-off scales it, by 1.12 at the slow corner, 1.0 at the typical and 0.88
at the fast one, and the models of each corner are timed on that corner's
file. The mode constraints ``cheju_mc_func.sdc`` and
``cheju_mc_shift.sdc`` need neither the environment variable ``SIGNOFF_MODE``
nor the sign-off helper that ``cheju_mc.sdc`` sources. Their port delays
count from the clock pin of the port register nearest to the mean clock
arrival at the slow corner, which the file names. ``cheju_mc.sdc`` gives the
reason for each exception.

Pins
----

Signal pins sit on the outline, 0.2 by 0.72 um, on Metal2 at the north and
south edges and on Metal3 at the west and east edges. Each interface faces
the unit it connects to: the frame-store client to the north, the motion
estimator to the west and the formatter to the east. The order along an edge
is the pin placer's, not the bus order, and ``Pin order`` at the end lists
it.

====== ================================================ ===== ====== =================
edge   ports                                            pins  layer  span, um
====== ================================================ ===== ====== =================
north  ``fill_prev_*``, ``fill_next_*``                 132   Metal2 743.5 to 1,191.8
west   ``node_*``                                       66    Metal3 382.6 to 769.0
east   ``pix_*``                                        57    Metal3 559.0 to 890.0
south  ``ring_*``, ``clk_*``, ``rst_*``, ``scan_*``,    31    Metal2 743.5 to 1,194.7
       ``test_mode``, ``mbist_*``
====== ================================================ ===== ====== =================

North and south spans run from west to east, west and east spans from
south to north, all from the outline's lower left corner.

The supply pins ``VDD`` and ``VSS`` are described under Supply straps.

Layers and keep-outs
--------------------

Signals inside the block use Metal1 to Metal5, and its grid Metal5 and
TopMetal1. The abstract closes Metal1 to TopMetal1 over the whole outline
and leaves open only a gap of one minimum spacing around each pin of the
layer. So the chip reaches every signal pin from outside the outline on the
pin's own layer, and its TopMetal2 straps reach the supply pins from above.
TopMetal2 is free over the whole block for the chip's grid and routing. The
block's supply ring runs in the 20 um margin between the core and the
outline, on Metal5 and TopMetal1.

Routing to the pins
-------------------

``make handoff-chip`` places the abstract in a test die of 2,240 by
1,610 um with the kit's technology LEF and routes each of the 283 signal
pins to a pin on the die's edge, and four nets over the block on TopMetal2,
with the same router as the block's. The test die is
``tests/cases/abstract_chip.die``. Every net is routed with no violation and
traced pin to pin through its wires, and no wire below TopMetal2 enters the
outline more than 1 um past a pin. The test die has no rows and no grid, so
it shows that the pins and keep-outs can be reached, not that a crowded chip
reaches them.

Every input of the block has its own antenna diode next to its pin, and
the abstract gives each input that diode's area, so the test die's routes
break the antenna rule at none of the block's pins. With the diode areas
taken off the abstract, 26 of them do, which is how a chip router sees a
block without them (release 2.0 had five such nets in the same die,
``runs/r30_abstract_chip.rst``). The chip's own antenna check should read
the abstract's figures.

Supply straps
-------------

The supply pins, ``VDD`` and ``VSS``, are the block's TopMetal1 straps, 3 um wide and running
north to south over the whole core: 27 for each net, the two ring sides
included, with VDD at x = 7.66, 71.56 + 75.6k (k = 0 to 24) and 1,927.70 um
and VSS at x = 14.66, 33.76 + 75.6k and 1,920.70 um. The chip must cross
them with TopMetal2 straps running east to west, and put TopVia2 arrays at
every crossing of a strap with a pin of its own net:

============ =========== ========= ==================================================
net          width       pitch     strap centres (y, from the block's origin)
============ =========== ========= ==================================================
VDD          10 um       200 um    100, 300, 500, 700, 900, 1,100 um
VSS          10 um       200 um    200, 400, 600, 800, 1,000, 1,200 um
============ =========== ========= ==================================================

The straps were sized in release 1.0 from the block's supply current then:
92.7 mW at the typical corner, 77 mA from 1.2 V, 12.9 mA on each VDD strap,
drawn evenly along its 1,935.6 um. Fed from both of the block's edges, a 10
um TopMetal2 strap (0.0145 ohm per square, 2.8 ohm across the block) then
drops 4.5 mV (0.38%) at the middle, and carries a tenth of its current
limit. Release 2.0 draws 85.4 mW at 6.0 ns, 71 mA, so the same straps drop
about 4.2 mV (0.35%). The sign-off analyses the block's own drop from exactly
these 162 crossings of each net (``[power] sources`` in
``signoff/cheju_mc.supply.toml``): 1.51 mV, 0.125% of the supply.

The specification allows 3% of static drop on each rail. The block and the
straps over it take about 0.47%, so about 2.53% (30.3 mV) is left to the
chip's grid and its bumps up to the block's edges. A chip that keeps release 1.0's share of
2.55% keeps a margin. Fewer or narrower straps cost that share in
proportion: with three straps of each net the drop along them doubles to
0.57%.

TopMetal2 is otherwise free above the whole block for the chip's grid and
routing.

Current density
~~~~~~~~~~~~~~~

The block's supply current is largest at the fast corner (1.32 V): 81.96 mA
on each net on the 6.0 ns workload (108.4 mW, ``runs/r46_current_density.rst``).
The chip's straps over the block's supply pins carry all of it, at most
1.21 mA through one crossing, about 13.7 mA on each of the six straps of a
net, a tenth of a 10 um TopMetal2 strap's 160 mA and under a TopVia2 cut's
10 mA at every crossing. Inside the block every supply segment and via is
within the kit's figure (11 years at 105 C, ``plan.rst``, Current density):

=========================== ============= ======================
place                       worst ratio   125 C estimate
=========================== ============= ======================
Metal1 rails and cell pins  0.230         0.460
Via1 to Via4 stacks         0.032         0.065
Metal5 straps               0.021         0.042
TopVia1 arrays              0.035         0.070
core ring                   0.019         0.038
SRAM Metal4 supply pins     0.019         0.037
SRAM Via4 arrays            0.006         0.012
block supply pins           0.016         0.033
=========================== ============= ======================

Each SRAM draws 5.0 mA there. The clock nets and the 50 most heavily loaded
signal nets are within the kit's average figures at one charge a cycle
(worst 0.185, on a single-cut via). The kit gives no RMS or peak figure,
so self-heating was not checked.

Clocks and resets
-----------------

================ ================================ ============================
port             func                             shift
================ ================================ ============================
``clk_core``     166.7 MHz (6.0 ns)               25 MHz
``clk_ring``     25 MHz, asynchronous to          25 MHz
                 ``clk_core``
``rst_core_n``   asynchronous, active low         bypassed by ``test_mode``
``rst_ring_n``   asynchronous, active low         bypassed by ``test_mode``
================ ================================ ============================

The two clocks are asynchronous in both modes and meet only in the settings
hand-over, which synchronizes a request and an acknowledge on each side.
``clk_ring`` must run whenever the core is used. Every settings hand-over
needs both clocks, and the core's main clock gate stays open while a
hand-over is in progress, so a stopped ``clk_ring`` can hold the block awake
or leave new settings waiting.

Both resets may be asserted at any time, alone or together. Each is asserted
at once and released inside the block through a two-stage synchronizer. A
reset of one domain alone leaves the other running:

======================= ======================================================
reset                   effect
======================= ======================================================
both                    every register at its reset value, the settings at
                        their defaults
``rst_core_n`` alone    node FIFO, leaf walk, pipeline, output FIFO and strip
                        scoreboards empty, the quad count back at quad 0 of a
                        frame. The pending settings are kept and the next
                        frame takes them.
``rst_ring_n`` alone    shift and hold registers at their defaults and a
                        waiting update cancelled. The core is unchanged, and
                        a hand-over in progress completes.
======================= ======================================================

While ``rst_core_n`` is low, ``node_ready``, ``fill_prev_ready``,
``fill_next_ready`` and ``pix_valid`` are low, so no link takes a beat. The
links carry no frame markers, so the estimator and the frame-store client
must restart at the first beat of a frame whenever ``rst_core_n`` is
asserted. With ``node_valid`` high and the pending ``enable`` at 1, the first
node beat is taken between the 3rd and the 8th ``clk_core`` edge after
``rst_core_n`` rises. After ``rst_ring_n`` rises, the ring ignores
``ring_shift`` and ``ring_update`` at the first two ``clk_ring`` edges and
acts from the third.

In operation ``scan_en`` and ``test_mode`` are held at 0.

Port budgets
------------

The block is built for these external delays, ready included, with minimum
delays of 0. They count from the mean clock arrival at the block's port
registers, each of which is clocked within 500 ps of that mean. A minimum
delay of 0 means that an input may change at that mean arrival but not
before it.

============== ================================= ====== ======== ===========
interface      ports                             edge   func     shift
============== ================================= ====== ======== ===========
node vectors   ``node_valid``, ``node_ready``,   west   2.9 ns   16 ns
               ``node_data``
fill links     ``fill_prev_*``, ``fill_next_*``  north  3.9 ns   16 ns
pixel output   ``pix_valid``, ``pix_ready``,     east   3.2 ns   16 ns
               ``pix_data``, ``pix_pos``
settings ring  ``ring_*``, against ``clk_ring``  south  16 ns    16 ns
memory         ``mbist_*``, against ``clk_ring`` south  16 ns    16 ns
self-test
scan chains    ``scan_in``, ``scan_out``         south  3.0 ns   16 ns
============== ================================= ====== ======== ===========

``scan_in[8]`` and ``scan_out[8]`` count against ``clk_ring``, the other
scan ports against ``clk_core``. In ``func`` the scan ports carry no data,
and the block holds them to half a core period so that their paths stay
short beside the port registers. Each reset is bounded to one core period
(6.0 ns) from its pin to every register it reaches, and has no hold check.
``scan_en`` and ``test_mode`` are constants in both modes and get no budget.
Inside the block ``scan_en`` was given a buffer tree within one core period.

Every input is timed with a ``sg13g2_buf_2`` driver, the clocks, resets and
test controls included. The outputs are timed with a 20 fF load on
``fill_prev_ready`` and ``fill_next_ready`` and 10 fF on the others. The
timing models take the chip's own drivers and loads instead.

Settings ring
-------------

The ring is a 39-bit shift register. The host shifts 39 bits into
``ring_in``, bit 0 first, on ``clk_ring`` edges with ``ring_shift`` high, and
then pulses ``ring_update``, which copies the shift register into the hold
register. ``ring_out`` shows bit 0, so the old contents come out as the new
ones go in. A hand-over then carries the hold register into the core's
pending copy. It takes at most 3 ``clk_ring`` and 5 ``clk_core`` cycles
(4 before release 2.2), and an update that comes during a hand-over waits
for it to end.

========== ======= ======= ===================================================
field      bits    default use
========== ======= ======= ===================================================
enable     0       0       frames start only while 1, and only with a
                           nonzero width and height
threshold0 8:1     16      level 0 split threshold, quarter pixels
threshold1 16:9    8       level 1 split threshold, quarter pixels
phase      22:17   32      weight of the next frame in the blend and its
                           share of the vector, in 64ths; the previous
                           frame takes 64 - phase of each
width      30:23   120     frame width in quads, 1 to 255; 0 stops frames
height     38:31   68      frame height in quads, 1 to 255; 0 stops frames
========== ======= ======= ===================================================

Settings with a zero ``width`` or ``height`` act as ``enable`` 0 (release
1.3): the hand-over stores ``enable`` as 0 in the pending copy, no frame
starts on them, and the block sleeps as with ``enable`` 0. A frame under way
ends with its own settings; the next hand-over of a nonzero size starts frames
again. In release 1.2 and earlier a zero width stopped the block until a core
reset, and a zero height started a frame of 256 quad rows.

Every field takes effect at a frame start, never in mid-frame. The pending
copy becomes the frame's settings at the edge where the first beat of the
frame's quad 0 is taken, and the fill links use that frame's ``width`` and
``height`` from then on. The block keeps the settings of two frames, so a
frame's last quads finish with their own thresholds and phase while the next
frame starts. A cleared ``enable`` stops acceptance at the next frame start.
From release 2.2 each frame runs on the copy that allowed its start: a start
offered while a hand-over is pending waits for the new copy, which lands at
the fourth core edge after the update, and is taken two edges after it.
Software needs no care in timing an update. Releases 1.3 to 2.1 could run a
frame that started on the old copy with the new one, and so start a frame on
settings of zero size, whose fill links then stop; with those releases the
host must update only between frames.

For example, to enable the block at a phase of 16 for 1080p (120 by 68
quads) with the default thresholds, the host shifts in 0x223C201021, bit 0
first, pulses ``ring_update`` and lets the hand-over end before the next
frame starts.

Idle and power
--------------

When nothing is pending the block stops its own clock. The main clock gate
closes when the node FIFO, the leaf walk, the pipeline and the output FIFO
are empty, ``pix_valid`` is low and no hand-over is in progress, and before
it closes the ready outputs go low. While the block sleeps ``node_ready``,
``fill_prev_ready`` and ``fill_next_ready`` are low. A ``node_valid`` that
could start or continue a quad, a fill valid that its fill unit could take,
or a settings hand-over wakes it, with the latency that ``interface.rst``
gives under Idle. A frame-store client that holds a fill valid high while every slot is
full, or between frames, does not keep the block awake.

The power reports, ``full_load_power.rpt`` and ``idle_power.rpt``, are
taken at the typical corner (1.20 V, 25 C) on the extracted layout, with the
testbench's activity. The sustained window is quads 16 to 128 of
``test=workload``. The idle report is the idle between frames of
``test=idle``: 3,000 cycles after a complete frame, with ``enable`` at 1 and
both frame-store clients offering the first beat of the next frame. The
idle in mid-frame, 4,000 cycles after the workload's last quad with every
strip slot full, is measured too (``mid_frame_idle_power.rpt`` in
``build/scripts/power``), and ``make check-power-idle`` fails on the worse
of the two.

=============================================== =========== ========= =========
window                                          standard    SRAMs, mW share of
                                                cells, mW             workload
=============================================== =========== ========= =========
sustained workload, 6.0 ns                      46.02       39.83     100%
idle between frames, no quad pending, 6.0 ns    1.06        0.0013    2.3%
idle in mid-frame, every slot full, 6.0 ns      1.06        0.0013    2.3%
sustained workload, 7.142 ns                    38.68       33.46     100%
idle between frames, no quad pending, 7.142 ns  0.92        0.0013    2.4%
idle in mid-frame, every slot full, 7.142 ns    0.92        0.0013    2.4%
=============================================== =========== ========= =========

The share compares the standard cells alone, clock tree included, against
the specification's limit of 15%. The reports at 6.0 ns are
``full_load_power.rpt`` and ``idle_power.rpt``, and those at 7.142 ns carry
the suffix ``_140``; each was taken on the bench at its clock. These figures
come from the power check's own windows on the same activity. The
sign-off's power check gives 86.53 mW for the whole workload run at 6.0 ns
in release 4.1 (85.61 mW in release 3.0, 45.74 mW of it in standard cells),
and 72.72 mW at 7.142 ns (71.94 mW in release 3.0, 38.45 mW of it in
standard cells, the decaps' leakage included, ``runs/r40_signoff.rst``). The
table gives release 3.0's windows. In release 4.1 the standard cells at idle
take 2.6% (6.0 ns) and 2.7% (7.142 ns) on the full part and 2.3% on the
compact part of their sustained power (``make check-power-idle``).

Scan
----

There are nine chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 7 are on ``clk_core`` and chain 8 is on ``clk_ring``, so no chain crosses
a clock and none needs a lockup latch. In scan shift ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. Every clock gate in the
block is opened by ``scan_en``, so the whole tree runs in shift. The
table is the full part's. The compact part's chains have the same ports and
clocks, with 777 to 778 flops on ``clk_core`` and 137 on ``clk_ring``, in an
order of their own.

===== ======== ===== ============================================= =============================================
chain clock    flops first flop, at ``scan_in``                    last flop, at ``scan_out``
===== ======== ===== ============================================= =============================================
0     clk_core 777   ``u_fill_next.write_data[1]``                 ``u_fill_next.write_data[14]``
1     clk_core 777   ``u_fill_next.write_data[17]``                ``u_fill_next.write_data[26]``
2     clk_core 778   ``u_fill_next.write_data[28]``                ``u_window_next.u_collar_w1.expected[2]``
3     clk_core 777   ``u_node_fifo.beat_data[27]``                 ``u_node_fifo.beat_data[8]``
4     clk_core 777   ``u_node_fifo.beat_data[54]``                 ``u_node_fifo.beat_data[35]``
5     clk_core 777   ``u_node_fifo.beat_data[32]``                 ``u_fill_next.write_data[38]``
6     clk_core 777   ``u_fill_next.write_data[39]``                ``u_fill_next.write_data[47]``
7     clk_core 778   ``u_fill_next.write_data[49]``                ``u_fill_next.write_data[63]``
8     clk_ring 137   ``u_mbist_ring.mbist_done``                   ``u_mbist_ring.start_sample``
===== ======== ===== ============================================= =============================================

The flop names carry the suffix that synthesis gave them (such as
``$_DFF_P_``), which the table leaves out. The chains are stitched by
placement after the first global placement. The clk_core flops are sorted
from west to east and cut into eight columns of equal count. Within a chain
the order runs up the west half of its column from south to north and back
down the east half, taking the registers of one clock gate one after
another, and a synchronizer's second stage always follows its first. No
chain starts or ends on a tap register or a synchronizer stage, because the
taps are clocked late on purpose. So the
bit shifted in first reaches the chain's last flop after as many shifts as
the chain has flops, and a chain flushes after 778 shifts at most, 31.1 us
at 25 MHz. Releases up to 3.2 kept the chains' ports and lengths within one
flop of the one before. Release 4.0 keeps the ports, and its self-test adds
about 86 flops to each core chain and 8 to the ring chain, and release 4.1
adds one to the core chains and four to the ring chain. The order inside
differs with every layout. ``cheju_mc_scan.txt``
lists every flop of every chain in shift order, traced from the routed
netlist, and marks any flop that takes its scan data inverted. The 31 spare
flops (``spare_c*_flop``) are on no chain: they hold no function, their
scan inputs are tied like their other inputs, and ``cheju_mc_spares.txt``
lists them.

In operation ``scan_out`` carries whatever the chains' last flops hold.

SRAMs
-----

The eight SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` from the kit, with
their own layout in the GDS. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
byte masks to all ones. Port A writes and port B reads, in function and in
the self-test alike. The BIST inputs are driven by the block's own
self-test and reach no port, and the scan chains include the tap registers
behind each read port and the address and write data registers in front of
it, but not the memories.

Memory self-test
----------------

The block tests its eight SRAMs itself, at the functional clock, by March C-
with six data backgrounds through the macros' BIST inputs
(``interface.rst``, Memory self-test). The chip starts it and reads the
result on three pins of ``clk_ring``. A chip that does not use it ties
``mbist_start`` low and may leave ``mbist_done`` and ``mbist_fail`` open.

A test goes as follows, with both clocks running and both resets released:

1. Hold ``mbist_start`` low at a ``clk_ring`` edge, the third after the
   later release of ``rst_ring_n`` and ``rst_core_n`` or a later one.
2. Between frames, with every pixel pair of the last frame taken, raise
   ``mbist_start`` and hold it. A quad that still waits for a strip would
   keep the run from starting, since the fill readies are held low.
3. Wait for ``mbist_done``, and read ``mbist_fail`` with it: 0 passes, 1
   fails. Both change at ``clk_ring`` edges.
4. To find the failing SRAM, unload the scan chains now, while
   ``mbist_done`` is still high, and read the flags below. The unload
   scrambles the block, so pulse both resets after it.
5. Otherwise lower ``mbist_start`` and wait for ``mbist_done`` to fall. The
   SRAMs are then back in function.
6. Pulse ``rst_core_n`` before the next frame, because the test overwrites
   both reference windows. The settings handed over are kept.

A clean run raises the core's done 15,376 ``clk_core`` cycles after the
request leaves the core's synchronizer (15,377 if the block was asleep), and
15,360 of them are accesses. With the sampling of the pin and the two
synchronizers, ``mbist_done`` rises at most 15,381 core cycles and five
``clk_ring`` cycles after the edge that samples ``mbist_start`` high: 92.5
us at 6.0 ns and 110.1 us at 7.142 ns, with the ring at 25 MHz. A run that
finds a fault stops at the first wrong read and is shorter. While the test owns the SRAMs, ``node_ready``, ``fill_prev_ready`` and
``fill_next_ready`` are low.

Each SRAM has one flag, and the first wrong read leaves its element,
background and logical address in a record. These are scan flops, and the
table gives each one's chain and place on each part: the flop's position
from ``scan_in`` (1 is the first flop) and the number of shift clocks after
which its bit shows at ``scan_out``. None is inverted on its way.
``flag[0]`` to ``flag[3]`` are the previous window's banks ``r0_w0``,
``r0_w1``, ``r1_w0`` and ``r1_w1``, ``flag[4]`` to ``flag[7]`` the next
window's in the same order, and each name stands for
``u_mbist_sequencer.NAME`` with the suffix that synthesis gave it in
``cheju_mc_scan.txt``. The places differ by part and by release, and
``make check-scan`` reads them again on the final netlist after a faulty run
in each SRAM.

======================== ===== ===== ====== ===== ===== ======
register                 full               compact
------------------------ ------------------ ------------------
\                        chain flop  shifts chain flop  shifts
======================== ===== ===== ====== ===== ===== ======
``flag[0]``              2     144   634    4     670   107
``flag[1]``              2     142   636    4     677   100
``flag[2]``              2     141   637    4     671   106
``flag[3]``              2     145   633    4     669   108
``flag[4]``              2     105   673    4     89    688
``flag[5]``              2     113   665    4     680   97
``flag[6]``              2     112   666    4     91    686
``flag[7]``              2     106   672    4     678   99
``record_element[0]``    1     646   131    6     75    702
``record_element[1]``    1     632   145    6     40    737
``record_element[2]``    1     663   114    6     73    704
``record_background[0]`` 1     641   136    6     42    735
``record_background[1]`` 1     659   118    6     76    701
``record_background[2]`` 1     720   57     6     98    679
``record_address[0]``    1     673   104    6     724   53
``record_address[1]``    1     694   83     6     689   88
``record_address[2]``    1     680   97     6     691   86
``record_address[3]``    1     710   67     6     688   89
``record_address[4]``    1     670   107    6     719   58
``record_address[5]``    1     687   90     6     685   92
``record_address[6]``    1     702   75     6     721   56
``record_address[7]``    1     671   106    6     78    699
======================== ===== ===== ====== ===== ===== ======

During a run each SRAM makes one access in each cycle, so a run draws less
than the workload. At the fast corner (1.32 V, -40 C), over the accesses of
the testbench's clean run, the full part draws 66.5 mW at 6.0 ns against
109.4 mW on the workload, with a static drop of 0.098% (1.29 mV) from its
162 feed points, and the compact part 53.3 mW at 7.142 ns with 0.083%. Every
supply segment and via stays within the kit's current figures, worst Metal1
at 0.218 (full) and 0.170 (compact) of the figure, and each SRAM draws 2.96 mA (full) and 2.49
mA (compact) against 5.0 and 4.2 mA on the workload (``make check-em``).

The test leaves out port A's read and port B's write, the byte masks,
retention, the SRAMs' functional input pins and the macro's own selection
between them and its BIST pins. The chip's functional test reaches those.
The backgrounds and the address order are logical. The datasheet of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` gives the macro's scrambling (section
on scrambling: the Y address is inverted, and the left and right sub-arrays
are mirrored), which has not been checked against the layout, so the test's
coverage of coupling between physical neighbours is not known.

Fill and density
----------------

The block is delivered without metal fill, and its GDS holds neither fill
shapes nor fill blockages. The sign-off runs the kit's main DRC deck on it
without the density rules, and without the extra rules at this size. Runs
``r28_signoff`` (release 2.0) and ``r23_drc`` (release 1.3) ran the extra
rules with the SRAMs read as black boxes and found no marker; runs
``r40_signoff`` (release 3.0) and ``r44_compact_drc`` (release 3.1) ran them
on the whole GDS and found 6 markers of rule M2.c1, all inside the kit's SRAM
cell ``RM_IHPSG13_2P_ROWDEC6``, and none in the block's own shapes.

The kit's density rules ran on both parts' GDS, on a copy filled with the
kit's filler off the SRAMs and off TopMetal2 (``runs/r47_density.rst``),
and on a copy whose metal fill is the flow's density fill with finer shapes
(``runs/r49_density_flow.rst``). No maximum rule fails on any of them. The
minimums, in % of the die (``.j``, ``.c``, ``AFil.g``) and of 800 um windows
(``Fil.h``, 25%), unfilled / kit filler / flow's fill:

=========== ======== ============================================ ============================================
layer       minimum  full part                                    compact part
=========== ======== ============================================ ============================================
Activ       35       36.5 / 38.6 / 38.6                           34.3 / 36.8 / 36.8
Metal1      35       36.0 / passes / 37.6                         32.3 / 33.6 / 35.9
Metal2      35; 25   16.0 / 25.9, windows to 18.1 / 36.7          18.7 / 25.0, windows to 18.6 / 35.7
Metal3      35; 25   19.2 / 26.3, windows to 18.4 / 37.8          22.4 / 26.0, windows to 20.6 / 37.1
Metal4      35; 25   17.6 / 25.7, windows to 16.6 / 42.2          20.6 / 25.7, windows to 20.1 / 42.1
Metal5      35; 25   11.6 / 20.0, windows to 17.1 / 37.5          13.4 / 18.3, windows to 16.6 / 35.9
TopMetal1   25       8.7 / 24.1 / 33.4                            8.7 / 22.4 / 30.4
TopMetal2   25       0, the chip's                                0, the chip's
=========== ======== ============================================ ============================================

With the flow's fill, every rule but TopMetal2's passes on both parts, in
every window; with the kit filler's fixed grids of squares, the logic area
reaches only 17 to 20% on Metal2 to Metal5. The SRAMs, a third of the die,
hold 20% on Metal5 and 8% on TopMetal1 and take no fill, so the logic area
must carry more than 42% of Metal5 on the full part and 43% on the compact
part. The chip's fill over the block must therefore:

* fill Activ and GatPoly over the block's logic area at least as the kit
  filler does, and Metal1 to Metal5 with shapes of 1 to 5 um, as
  ``flow/density_fill.json`` does, not only with the kit filler's squares,
  to at least the densities above;
* keep at least 1.0 um from the block's shapes on Metal1 to Metal5 and
  4.9 um on TopMetal1 over the full part, whose setup slack at 6.0 ns is
  0.064 ns; over the compact part, 0.6 um on Metal2 to Metal5 is needed to
  reach 35% (``flow/density_fill_compact.json``; at 1.0 um Metal2, Metal3
  and Metal5 stay at 32.3, 33.4 and 31.7%), and it has 0.79 ns of setup
  slack. The fill's coupling is not in the sign-off's extraction;
* fill TopMetal2 over the whole block, between the chip's own straps;
* keep fill off the SRAMs (5 um in these copies); fill over them on Metal5
  and TopMetal1, which their GDS does not forbid, is the chip's decision and
  was not needed here.

Pin order
---------

``flow/handoff_pin_table.tcl`` writes the tables below from the final DEF,
and ``make handoff-pins`` prints them again. Each position is the pin's
center along its edge, in um from the outline's lower left corner.

North edge, 132 pins on Metal2, from west to east:

======== ======================== ======== ======================== ======== ======================== ======== ========================
um       pin                      um       pin                      um       pin                      um       pin
======== ======================== ======== ======================== ======== ======================== ======== ========================
743.52   ``fill_next_data[1]``    775.20   ``fill_next_data[23]``   1044.96  ``fill_prev_valid``      1161.12  ``fill_prev_data[46]``
744.48   ``fill_prev_data[0]``    776.16   ``fill_prev_data[18]``   1051.68  ``fill_prev_ready``      1162.08  ``fill_prev_data[60]``
745.44   ``fill_prev_data[1]``    777.12   ``fill_next_data[13]``   1103.52  ``fill_prev_data[35]``   1163.04  ``fill_next_data[47]``
746.40   ``fill_next_data[2]``    778.08   ``fill_prev_data[19]``   1132.32  ``fill_prev_data[32]``   1164.00  ``fill_prev_data[47]``
747.36   ``fill_prev_data[2]``    779.04   ``fill_next_data[19]``   1133.28  ``fill_prev_data[33]``   1164.96  ``fill_next_data[59]``
748.32   ``fill_prev_data[3]``    780.00   ``fill_next_data[17]``   1134.24  ``fill_next_data[32]``   1165.92  ``fill_next_data[53]``
749.28   ``fill_prev_data[5]``    780.96   ``fill_next_data[20]``   1135.20  ``fill_prev_data[34]``   1166.88  ``fill_next_data[54]``
750.24   ``fill_next_data[4]``    781.92   ``fill_next_data[29]``   1136.16  ``fill_next_data[34]``   1167.84  ``fill_next_data[48]``
751.20   ``fill_next_data[7]``    782.88   ``fill_prev_data[20]``   1137.12  ``fill_next_data[12]``   1168.80  ``fill_prev_data[51]``
752.16   ``fill_prev_data[7]``    783.84   ``fill_next_data[21]``   1138.08  ``fill_prev_data[36]``   1169.76  ``fill_next_data[57]``
753.12   ``fill_next_data[5]``    784.80   ``fill_prev_data[21]``   1139.04  ``fill_next_data[33]``   1170.72  ``fill_next_data[61]``
754.08   ``fill_next_data[6]``    785.76   ``fill_next_data[22]``   1140.00  ``fill_next_data[37]``   1171.68  ``fill_next_data[60]``
755.04   ``fill_prev_data[6]``    786.72   ``fill_prev_data[22]``   1140.96  ``fill_next_data[36]``   1172.64  ``fill_prev_data[48]``
756.00   ``fill_prev_data[8]``    787.68   ``fill_next_data[24]``   1141.92  ``fill_prev_data[38]``   1173.60  ``fill_prev_data[49]``
756.96   ``fill_next_data[3]``    788.64   ``fill_prev_data[23]``   1142.88  ``fill_next_data[38]``   1174.56  ``fill_next_data[49]``
757.92   ``fill_prev_data[4]``    789.60   ``fill_next_data[25]``   1143.84  ``fill_prev_data[37]``   1175.52  ``fill_prev_data[57]``
758.88   ``fill_next_data[9]``    790.56   ``fill_prev_data[24]``   1144.80  ``fill_next_data[39]``   1176.48  ``fill_prev_data[50]``
759.84   ``fill_prev_data[9]``    791.52   ``fill_prev_data[25]``   1145.76  ``fill_next_data[42]``   1177.44  ``fill_prev_data[53]``
760.80   ``fill_next_data[10]``   792.48   ``fill_next_data[26]``   1146.72  ``fill_prev_data[40]``   1178.40  ``fill_next_data[51]``
761.76   ``fill_prev_data[10]``   793.44   ``fill_prev_data[26]``   1147.68  ``fill_next_data[40]``   1179.36  ``fill_prev_data[52]``
762.72   ``fill_next_data[11]``   794.40   ``fill_prev_data[27]``   1148.64  ``fill_prev_data[39]``   1180.32  ``fill_next_data[52]``
763.68   ``fill_prev_data[13]``   795.36   ``fill_prev_data[28]``   1149.60  ``fill_prev_data[41]``   1181.28  ``fill_prev_data[58]``
764.64   ``fill_prev_data[14]``   796.32   ``fill_prev_data[29]``   1150.56  ``fill_prev_data[54]``   1182.24  ``fill_prev_data[62]``
765.60   ``fill_prev_data[15]``   797.28   ``fill_next_data[27]``   1151.52  ``fill_next_data[41]``   1183.20  ``fill_prev_data[63]``
766.56   ``fill_next_data[0]``    798.24   ``fill_next_data[28]``   1152.48  ``fill_prev_data[42]``   1184.16  ``fill_prev_data[55]``
767.52   ``fill_prev_data[11]``   799.20   ``fill_prev_data[31]``   1153.44  ``fill_next_data[50]``   1185.12  ``fill_prev_data[59]``
768.48   ``fill_prev_data[12]``   800.16   ``fill_next_data[30]``   1154.40  ``fill_next_data[43]``   1186.08  ``fill_next_data[55]``
769.44   ``fill_next_data[16]``   801.12   ``fill_next_data[31]``   1155.36  ``fill_prev_data[43]``   1187.04  ``fill_next_data[56]``
770.40   ``fill_prev_data[16]``   802.08   ``fill_prev_data[30]``   1156.32  ``fill_prev_data[45]``   1188.00  ``fill_next_data[62]``
771.36   ``fill_next_data[8]``    809.76   ``fill_next_data[35]``   1157.28  ``fill_next_data[44]``   1188.96  ``fill_prev_data[56]``
772.32   ``fill_next_data[15]``   833.76   ``fill_next_data[14]``   1158.24  ``fill_prev_data[44]``   1189.92  ``fill_prev_data[61]``
773.28   ``fill_prev_data[17]``   1027.68  ``fill_next_valid``      1159.20  ``fill_next_data[45]``   1190.88  ``fill_next_data[63]``
774.24   ``fill_next_data[18]``   1028.64  ``fill_next_ready``      1160.16  ``fill_next_data[46]``   1191.84  ``fill_next_data[58]``
======== ======================== ======== ======================== ======== ======================== ======== ========================

West edge, 66 pins on Metal3, from south to north:

======== ======================== ======== ======================== ======== ======================== ======== ========================
um       pin                      um       pin                      um       pin                      um       pin
======== ======================== ======== ======================== ======== ======================== ======== ========================
382.62   ``node_data[50]``        396.90   ``node_data[11]``        411.18   ``node_data[28]``        425.46   ``node_data[23]``
383.46   ``node_data[6]``         397.74   ``node_data[58]``        412.02   ``node_data[51]``        426.30   ``node_data[34]``
384.30   ``node_data[9]``         398.58   ``node_data[30]``        412.86   ``node_data[25]``        427.14   ``node_data[53]``
385.14   ``node_data[45]``        399.42   ``node_data[2]``         413.70   ``node_data[19]``        427.98   ``node_data[20]``
385.98   ``node_data[8]``         400.26   ``node_data[57]``        414.54   ``node_data[40]``        428.82   ``node_data[37]``
386.82   ``node_data[61]``        401.10   ``node_data[26]``        415.38   ``node_data[0]``         429.66   ``node_data[54]``
387.66   ``node_data[43]``        401.94   ``node_data[14]``        416.22   ``node_data[16]``        430.50   ``node_data[22]``
388.50   ``node_data[47]``        402.78   ``node_data[59]``        417.06   ``node_data[18]``        431.34   ``node_data[42]``
389.34   ``node_data[56]``        403.62   ``node_data[27]``        417.90   ``node_data[36]``        432.18   ``node_data[15]``
390.18   ``node_data[7]``         404.46   ``node_data[60]``        418.74   ``node_data[35]``        433.02   ``node_data[32]``
391.02   ``node_ready``           405.30   ``node_data[1]``         419.58   ``node_data[21]``        433.86   ``node_data[63]``
391.86   ``node_data[3]``         406.14   ``node_data[49]``        420.42   ``node_data[12]``        434.70   ``node_data[10]``
392.70   ``node_data[39]``        406.98   ``node_data[46]``        421.26   ``node_data[38]``        435.54   ``node_data[62]``
393.54   ``node_data[44]``        407.82   ``node_data[48]``        422.10   ``node_data[55]``        436.38   ``node_data[31]``
394.38   ``node_data[24]``        408.66   ``node_data[52]``        422.94   ``node_data[5]``         769.02   ``node_valid``
395.22   ``node_data[13]``        409.50   ``node_data[17]``        423.78   ``node_data[33]``
396.06   ``node_data[4]``         410.34   ``node_data[29]``        424.62   ``node_data[41]``
======== ======================== ======== ======================== ======== ======================== ======== ========================

East edge, 57 pins on Metal3, from south to north:

======== ======================== ======== ======================== ======== ======================== ======== ========================
um       pin                      um       pin                      um       pin                      um       pin
======== ======================== ======== ======================== ======== ======================== ======== ========================
559.02   ``pix_pos[15]``          743.82   ``pix_pos[12]``          784.14   ``pix_data[9]``          878.22   ``pix_pos[17]``
567.42   ``pix_pos[14]``          748.02   ``pix_data[28]``         784.98   ``pix_data[2]``          879.06   ``pix_pos[6]``
709.38   ``pix_data[15]``         749.70   ``pix_data[3]``          789.18   ``pix_data[10]``         879.90   ``pix_pos[0]``
714.42   ``pix_data[14]``         753.06   ``pix_data[22]``         795.90   ``pix_data[6]``          880.74   ``pix_pos[5]``
716.94   ``pix_data[19]``         754.74   ``pix_data[25]``         796.74   ``pix_data[7]``          881.58   ``pix_pos[13]``
717.78   ``pix_data[18]``         760.62   ``pix_data[21]``         800.94   ``pix_valid``            883.26   ``pix_pos[19]``
720.30   ``pix_data[17]``         762.30   ``pix_data[23]``         803.46   ``pix_data[0]``          884.94   ``pix_pos[20]``
722.82   ``pix_data[20]``         763.14   ``pix_data[31]``         808.50   ``pix_ready``            885.78   ``pix_pos[16]``
727.86   ``pix_data[27]``         765.66   ``pix_data[1]``          857.22   ``pix_pos[8]``           886.62   ``pix_pos[1]``
728.70   ``pix_data[16]``         766.50   ``pix_pos[9]``           864.78   ``pix_pos[3]``           887.46   ``pix_pos[4]``
729.54   ``pix_data[26]``         767.34   ``pix_data[13]``         866.46   ``pix_pos[2]``           889.14   ``pix_pos[7]``
735.42   ``pix_data[24]``         772.38   ``pix_data[29]``         872.34   ``pix_pos[21]``          889.98   ``pix_pos[22]``
737.10   ``pix_data[4]``          774.90   ``pix_data[11]``         874.86   ``pix_pos[11]``
741.30   ``pix_data[12]``         777.42   ``pix_data[5]``          876.54   ``pix_pos[10]``
742.98   ``pix_data[30]``         781.62   ``pix_data[8]``          877.38   ``pix_pos[18]``
======== ======================== ======== ======================== ======== ======================== ======== ========================

South edge, 31 pins on Metal2, from west to east:

======== ======================== ======== ======================== ======== ======================== ======== ========================
um       pin                      um       pin                      um       pin                      um       pin
======== ======================== ======== ======================== ======== ======================== ======== ========================
743.52   ``scan_in[0]``           833.76   ``ring_out``             896.16   ``test_mode``            1131.36  ``scan_in[5]``
744.48   ``scan_in[1]``           834.72   ``ring_update``          897.12   ``scan_in[3]``           1142.88  ``scan_out[4]``
745.44   ``scan_out[0]``          837.60   ``ring_in``              898.08   ``rst_core_n``           1190.88  ``scan_in[6]``
746.40   ``scan_out[1]``          865.44   ``clk_ring``             930.72   ``clk_core``             1191.84  ``scan_in[7]``
749.28   ``scan_in[2]``           867.36   ``scan_out[8]``          982.56   ``scan_out[7]``          1192.80  ``mbist_start``
801.12   ``scan_out[6]``          879.84   ``scan_out[5]``          993.12   ``scan_en``              1193.76  ``mbist_done``
817.44   ``ring_shift``           889.44   ``rst_ring_n``           1007.52  ``scan_out[3]``          1194.72  ``mbist_fail``
824.16   ``scan_in[8]``           895.20   ``scan_out[2]``          1054.56  ``scan_in[4]``
======== ======================== ======== ======================== ======== ======================== ======== ========================
