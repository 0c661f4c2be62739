Cheju-MC integration notes
==========================

Cheju-MC is delivered as one flat hard macro, ``cheju_mc``, on IHP SG13G2. It
runs at 140 MHz on ``clk_core`` and holds eight 256x32 two-port SRAMs. The
core is planned at about 1,880 by 1,250 um, and the LEF gives the final
outline. The ports and the settings ring are specified in ``interface.rst``,
and the floorplan, clocking and budgets in ``plan.rst``.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout, the one that sign-off reads, and ``make signoff`` ends with it. The
target reads the LEF back in OpenROAD and each Liberty in OpenSTA, and fails
if a view does not read or its pins differ from the other's. ``MANIFEST``
lists the files with their checksums and the commit they were built from.

======================= ============================================ ==========================
file                    content                                      built by
======================= ============================================ ==========================
``cheju_mc.gds``        the routed block with its SRAMs merged in    ``make eco``
``cheju_mc.lef``        outline, signal pins on Metal2 and Metal3,   ``make handoff``
                        supply pins on TopMetal1, obstructions on
                        Metal1 to TopMetal1
``cheju_mc_slow.lib``   timing model at 1.08 V and 125 C             ``make handoff``
``cheju_mc_typ.lib``    timing model at 1.20 V and 25 C              ``make handoff``
``cheju_mc_fast.lib``   timing model at 1.32 V and -40 C             ``make handoff``
``cheju_mc_*.spef``     extracted parasitics for flat timing at the  ``make handoff``
                        chip, one file for each of the three corners
``cheju_mc.v``          routed netlist, SRAMs as instances           ``make eco``
``cheju_mc_synth.v``    synthesized netlist, before scan insertion   ``make synth``
``cheju_mc.sdc``        constraints of both modes                    committed in
                                                                     ``constraints/``
``idle_power.rpt``      standard-cell power at idle (enabled, no     ``make check-power-idle``
                        quad pending)
``full_load_power.rpt`` standard-cell power on the sustained         ``make check-power-idle``
                        workload
======================= ============================================ ==========================

The ring register map stands in the documents, with the fields and their
defaults in ``plan.rst`` and the access and hand-over timing in
``interface.rst``.

The timing models describe the mode ``func``. Each corner is written in a
session of its own, because with several corners loaded the fast model takes
the slow clock-to-output. They are written from a copy of the constraints
without the driving cells, so that the chip's own drivers count once. The
kit's extraction rules hold one model, so the three SPEF files carry the same
wires.

The constraints take their mode from the environment variable
``SIGNOFF_MODE``, set to ``func`` or ``shift`` before they are read. They
source the sign-off command's ``sdc.tcl``, which counts the port budgets from
the mean clock arrival at the port registers once ``::clock_tree_built`` is 1.

Clocks and resets
-----------------

================ ================================ ============================
port             func                             shift
================ ================================ ============================
``clk_core``     140 MHz (7.142 ns)               25 MHz
``clk_ring``     25 MHz, asynchronous to          25 MHz
                 ``clk_core``
``rst_core_n``   asynchronous, active low         bypassed by ``test_mode``
``rst_ring_n``   asynchronous, active low         bypassed by ``test_mode``
================ ================================ ============================

Both resets may be asserted at any time, alone or together, and each is
released inside the block through a two-stage synchronizer. While
``rst_core_n`` is low every ready output and ``pix_valid`` are low. The links
carry no frame markers, so the estimator and the frame-store client must
restart at the first beat of a frame whenever ``rst_core_n`` is asserted.
After ``rst_ring_n`` rises, the ring ignores ``ring_shift`` and
``ring_update`` at the first two ``clk_ring`` edges.

``clk_ring`` must run whenever the core is used. Every settings hand-over
needs both clocks, and the core's main clock gate stays open while a
hand-over is in progress, so a stopped ``clk_ring`` can hold the block awake
or leave new settings waiting.

In operation ``scan_en`` and ``test_mode`` are held at 0.

Port budgets
------------

The block is built for these external delays, ready included, with minimum
delays of 0. They count from the mean clock arrival at the block's port
registers.

============== ================================= ====== ======== ===========
interface      ports                             edge   func     shift
============== ================================= ====== ======== ===========
node vectors   ``node_valid``, ``node_ready``,   west   2.9 ns   16 ns
               ``node_data``
fill links     ``fill_prev_*``, ``fill_next_*``  north  3.9 ns   16 ns
pixel output   ``pix_valid``, ``pix_ready``,     east   3.2 ns   16 ns
               ``pix_data``, ``pix_pos``
settings ring  ``ring_*``                        south  16 ns    16 ns
test           ``scan_en``, ``test_mode``,       south  none     16 ns
               ``scan_in``, ``scan_out``
============== ================================= ====== ======== ===========

The inputs are timed with a ``sg13g2_buf_2`` driver, and the outputs with a
20 fF load on the fill links and 10 fF elsewhere.

Layers and power
----------------

Signals inside the block use Metal1 to Metal5. The supply pins, ``VDD`` and
``VSS``, are the vertical TopMetal1 straps of the block's grid. TopMetal2 is
free above the whole block for the chip's grid and routing, and the chip
connects to the block's supply from it.

The block's static drop, from its TopMetal1 pins to any cell, is at most 3%
of the supply on each rail at the workload's power. The chip's own drop up to
those pins adds to it, so the chip's IR budget must keep the block's 3% in
reserve. For example, with a limit of 5% at the cells, the chip's grid may
lose at most 2% up to the block's pins.

Scan
----

There are nine chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 7 are on ``clk_core`` and chain 8 is on ``clk_ring``, so no chain crosses a
clock. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 25 MHz. Every clock gate in the block is opened by ``scan_en``.
