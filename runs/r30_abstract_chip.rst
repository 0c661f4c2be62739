r30_abstract_chip: the hand-off abstract routed in a test die
=============================================================

Until this run the LEF abstract had only been read back by the project's
own check, and no router had reached its pins from outside. ``make
handoff-chip`` (``scripts/check_abstract_chip.tcl``) now places release
2.0's abstract, unrotated, in a test die of 2,240 by 1,610 um with the
kit's technology LEF, and gives each of its 283 signal pins a die pin on
the same edge of the die (Metal2 to the north and south, Metal3 to the
west and east, spread over a span and set on the nearest track). Four more
nets run from the west edge to the east edge on TopMetal2 across the block,
one of them changing height. The die and its nets are
``tests/cases/abstract_chip.die``. Signals may use Metal2 to TopMetal2, and
the block's supply pins stay unconnected.

The check passes only when the global router routes every net, the
detailed router ends with no violation in its log and in its report (every
line of which must parse), ``design_is_routed`` names no open net, and a
walk over each net's wires joins all its terminals. No wire below TopMetal2
may enter the outline more than 1 um past a pin, and each net across must
cover the whole width of the block on TopMetal2. The via count of the walk
must equal the router's.

Result on the layout of commit ``1cb9103`` (release 2.0's, final DEF
``a6f9af40...``), four threads, 1.7 s including the picture:

::

    [INFO GRT-0014] Routed nets: 287
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 92594 um.
    PASS abstract chip: 287 nets (283 to the block's pins, 4 across it on TopMetal2) routed with 0 violations
    and traced pin to pin, 92594 um and 1376 vias as the router counts them, 5 nets over the antenna ratio

========== ========= ========= ========= ========= ========= ========= =======
layer      Metal2    Metal3    Metal4    Metal5    TopMetal1 TopMetal2 vias
========== ========= ========= ========= ========= ========= ========= =======
wire, um   16,619    20,989    32,669    12,929    472       8,913     1,376
========== ========= ========= ========= ========= ========= ========= =======

.. image:: r30_abstract_chip/abstract_chip.png
   :alt: test die with the block's outline and supply pins in grey, and the routed nets by layer

Spoiled abstracts
-----------------

``make handoff-chip-selftest`` routes two spoiled copies of the abstract and
passes when the check fails on each with the case's line:

========================= ==================================== ===================================================
case                      spoiled                              check
========================= ==================================== ===================================================
abstract_chip_pin_inside  ``node_valid`` drawn 6 um inside the FAIL abstract chip: the router reports 8
                          west edge, under the Metal3 keep-out violations, the first a Metal Spacing of
                                                               net:node_valid inst:u_cheju_mc on Metal3
abstract_chip_top_closed  TopMetal2 closed over the block      FAIL abstract chip: net across_low does not cross
                                                               the block on TopMetal2
========================= ==================================== ===================================================

While the check was written, a die pin moved after routing, a wire cut in
two and a wire pushed 20 um into the block each failed it, both through
``design_is_routed`` and, with that report left out, through the walk. These
were one-off edits and are not kept as cases.

Antennas
--------

``check_antennas`` on the routed test die finds five nets over the ratio
limit of 200, all at the block's inputs: ``fill_prev_data[3]`` (386.7 on
Metal3), ``fill_next_data[2]`` (247.9), ``fill_prev_data[33]`` (225.6),
``node_data[40]`` (216.5) and ``fill_prev_data[59]`` (205.5). The test die
has no rows, so the router could place no diode and the check reports the
count without failing. The abstract explains it: 196 of the block's 214
inputs have no diode inside the block, and on 14 of those the block's own
wires already take 192 to 199 of the limit (``ANTENNAMAXAREACAR`` 198.6 on
``fill_prev_data[3]``). ``doc/integration.rst`` (Routing to the pins) now
asks the chip for a diode beside each input, and ``doc/plan.rst`` asks the
next layout for one inside the block.

Not checked
-----------

The die is lightly loaded, every net has two pins, and there are no
standard cells and no chip grid, so routing over the block next to the
chip's TopMetal2 straps is not tried. Crossings run west to east only, the
block is not mirrored or rotated, and it sits on the track grid. A pin moved
onto Metal4 under the Metal4 keep-out, or half a pitch into its keep-out,
still routes clean here, so those faults rest on the LEF read-back check.
