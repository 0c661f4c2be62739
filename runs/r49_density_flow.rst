r49_density_flow: the kit's density rules on a copy filled by the flow's density fill
=====================================================================================

Both parts' released layouts (final DEFs ``238a4915...`` and
``d53aae2b...``), rebuilt byte for byte from the RTL, on the files of commit
``962cd86``. ``make fill-copy-flow`` takes the kit-filled copy of
``r47_density`` (``make fill-copy``, the same fill counts as there), runs the
flow's density fill on the final DEF under the part's rules file
(``flow/density_fill.tcl``) and puts its shapes in place of the kit filler's
Metal1 to TopMetal1 fill, off the SRAMs and the die's edge
(``scripts/fill_flow.py``); the kit filler's Activ and GatPoly fill stay.
``make density-filled-flow`` runs the kit's density rules on that copy
through the sign-off command (``--only drc``, ``[decks] density = true``,
an output folder of its own), whose verdict is the result.
``scripts/density_rules.py`` lists the failing rules, and the densities are
those the deck logs.

=================== ============================ ========= ==============
run                 target                       drc step  wall time
=================== ============================ ========= ==============
full, fill list     ``make fill-copy-flow``                1.4 s
full, merge                                                9 s
full, filled        ``make density-filled-flow`` 533 s     8 min 56 s
compact, fill list  ``make PART=compact ...``              1.8 s
compact, merge                                             8 s
compact, filled                                  504 s     8 min 28 s
=================== ============================ ========= ==============

The kit filler's copy that the merge starts from takes 11 to 13 minutes a
part (``r47_density``).

Fill
----

=========== ======================================== ========================================
layer       full: kit fill removed / flow fill / out  compact: removed / flow fill / out
=========== ======================================== ========================================
Metal1      4,425 / 9,484 / 904                      4,385 / 16,874 / 870
Metal2      48,558 / 44,506 / 1,475                  31,166 / 38,476 / 1,753
Metal3      30,997 / 39,893 / 1,438                  18,577 / 35,443 / 1,955
Metal4      42,484 / 46,692 / 2,589                  29,015 / 38,539 / 2,909
Metal5      41,979 / 50,674 / 17,370                 27,673 / 42,804 / 29,843
TopMetal1   7,794 / 6,357 / 3,544                    5,860 / 4,712 / 3,520
Activ       4,605 kept                               4,688 kept
GatPoly     4,605 kept                               4,688 kept
TopMetal2   0                                        0
=========== ======================================== ========================================

"Out" counts the flow's shapes left out within 5 um of an SRAM or 3 um of
the die's edge. On Metal5 and TopMetal1 most of them lie over the SRAMs,
whose abstracts block Metal1 to Metal4 only.

Results
-------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 533 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (967.81, 651.91) in cheju_mc
   SIGNOFF FAIL cheju_mc_density_filled_flow (not signed off): 0 passed; failed: drc
     rule       layer      window (um)                             density %  limit %
     TM2.c      TopMetal2  (0.0, 0.0) - (1935.6, 1303.8)               0.000  25.000 (min)

   SIGNOFF FAIL cheju_mc_compact_density_filled_flow (not signed off): 0 passed; failed: drc
     rule       layer      window (um)                             density %  limit %
     TM2.c      TopMetal2  (0.0, 0.0) - (1794.2, 1194.5)               0.000  25.000 (min)

On both parts only TopMetal2's minimum fails, which is the chip's: every
other minimum and every maximum, global and in 800 um windows, passes, and
no main rule fails on the fill. Densities the deck logged, in % of the die:

=========== ======== ============= =============== ================
layer       minimum  maximum       full, filled    compact, filled
=========== ======== ============= =============== ================
Activ       35       55            38.61           36.83
GatPoly     15                     23.83           20.18
Metal1      35       60            37.62           35.94
Metal2      35       60            36.70           35.65
Metal3      35       60            37.82           37.08
Metal4      35       60            42.19           42.06
Metal5      35       60            37.51           35.90
TopMetal1   25       70            33.40           30.44
TopMetal2   25       70            0, the chip's   0, the chip's
=========== ======== ============= =============== ================

Trials
------

* The platform's rules file unchanged (one 2 by 5 um shape, 1.2 um apart,
  1.0 um from the block's shapes) left Metal2 to Metal5 at 25.8, 29.1, 29.8
  and 26.0% on the full part and 24.7, 28.1, 29.1 and 23.5% on the compact
  part, and put no shape on Metal1. These figures are the fill step's own
  count of its shapes off the SRAMs added to ``r47``'s unfilled densities,
  not a run of the command; the same count gave the command's figures below
  to 0.1 point.
* With the full part's rules (1.0 um from the block's shapes on Metal1 to
  Metal5), the compact part's filled copy failed three global minimums in a
  run of the command (7 min 19 s):

  .. code-block:: text

     M2.j       Metal2     (0.0, 0.0) - (1794.2, 1194.5)              32.327  35.000 (min)
     M3.j       Metal3     (0.0, 0.0) - (1794.2, 1194.5)              33.408  35.000 (min)
     M5.j       Metal5     (0.0, 0.0) - (1794.2, 1194.5)              31.698  35.000 (min)

  Its logic area is denser than the full part's, so fewer gaps take a
  shape 1.0 um clear of the wires, and Metal5 needs 43% in the logic area
  since the SRAMs, 36% of the die, hold 20% and take no fill. With 0.6 um
  on Metal2 to Metal5 (``flow/density_fill_compact.json``) the run above
  passes; the fill step's count gave 35.7, 37.1 and 35.9% before the run.
* A fill spacing of 0.6 um in place of 0.45 left the full part's Metal2 at
  35.21% in a run of the command with the open OpenROAD's fill, too close
  to the minimum to hand over.

Not done: the fill's coupling to the block's wires is not in the
sign-off's extraction, so its effect on timing is not analyzed; the kit's
extra rules did not run on the filled copies.
