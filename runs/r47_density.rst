r47_density: the kit's density rules on both parts, unfilled and filled
=======================================================================

Both parts' released GDS (final DEFs ``238a4915...`` and ``d53aae2b...``),
on commit ``6358669``. Density is the sign-off command's check: each run is
``signoff run ... --only drc`` with ``[decks] density = true`` and an output
folder of its own, and its verdict is the target's. ``scripts/density_rules.py``
lists the command's failing rules by layer and window. The main rules ran
too, and none of them failed on either GDS.

=================== ======================== ========= ======================
run                 target                   drc step  wall time
=================== ======================== ========= ======================
full, unfilled      ``make density``         683 s     11 min 26 s
compact, unfilled                            473 s     7 min 55 s
full, fill step     ``make fill-copy``                 11 to 12 min, 9.9 GB
compact, fill step                                     10 to 11 min, 13.3 GB
full, filled        ``make density-filled``  611 s     10 min 14 s
compact, filled                              472 s     7 min 54 s
=================== ======================== ========= ======================

Unfilled GDS
------------

.. code-block:: text

   FAIL  drc          3 of 13 items passed, 683 s
   SIGNOFF FAIL cheju_mc_density (not signed off): 0 passed; failed: drc
   FAIL  drc          3 of 15 items passed, 473 s
   SIGNOFF FAIL cheju_mc_compact_density (not signed off): 0 passed; failed: drc

Only minimum rules fail, and no maximum; the block's own shapes are under
every maximum density on both parts.

=========== ============================= ============================== ==============================
layer       rule, minimum                 full, density %                compact, density %
=========== ============================= ============================== ==============================
Activ       AFil.g, 35% of the die        passes (36.5)                  34.3
Metal1      M1.j, 35%                     passes (36.0)                  32.3
Metal2      M2.j 35%; M2Fil.h 25%/800 um  16.0; 12 of 12, 10.1           18.7; 8 of 8, 14.3
Metal3      M3.j; M3Fil.h                 19.2; 12 of 12, 13.3           22.4; 8 of 8, 18.4
Metal4      M4.j; M4Fil.h                 17.6; 12 of 12, 11.0           20.6; 8 of 8, 16.0
Metal5      M5.j; M5Fil.h                 11.6; 12 of 12, 7.8            13.4; 8 of 8, 11.8
TopMetal1   TM1.c, 25%                    8.7                            8.7
TopMetal2   TM2.c, 25%                    0                              0
=========== ============================= ============================== ==============================

The window columns give the failing 800 um windows and the lowest density
among them.

Filled copy
-----------

``scripts/fill_copy.py`` drew a temporary ring (39/0) 3 um inside the die,
kept fill 5 um off each SRAM's outline with the kit's no-fill layers, ran
the kit's filler where it lies, moved its fill into the top cell, and
removed the ring, the no-fill shapes and every TopMetal2 fill shape. Both
runs gave the same counts twice:

=========== ==================== ====================
layer       full                 compact
=========== ==================== ====================
Activ       4,605                4,688
GatPoly     4,605                4,688
Metal1      4,425                4,385
Metal2      48,558               31,166
Metal3      30,997               18,577
Metal4      42,484               29,015
Metal5      41,979               27,673
TopMetal1   7,794                5,860
TopMetal2   0 (23,422 removed)   0 (19,890 removed)
=========== ==================== ====================

The command held the filled copy to the database with no error, and no main
rule fails on the fill.

.. code-block:: text

   SIGNOFF FAIL cheju_mc_density_filled (not signed off): 0 passed; failed: drc
   SIGNOFF FAIL cheju_mc_compact_density_filled (not signed off): 0 passed; failed: drc

=========== ================================== ==============================
layer       full, density %                    compact, density %
=========== ================================== ==============================
Activ       passes (38.6)                      passes (36.8)
Metal1      passes                             M1.j 33.6
Metal2      M2.j 25.9; 9 of 12 windows, 18.1   M2.j 25.0; 8 of 8, 18.6
Metal3      M3.j 26.3; 9 of 12, 18.4           M3.j 26.0; 8 of 8, 20.6
Metal4      M4.j 25.7; 9 of 12, 16.6           M4.j 25.7; 8 of 8, 20.1
Metal5      M5.j 20.0; 12 of 12, 17.1          M5.j 18.3; 8 of 8, 16.6
TopMetal1   TM1.c 24.1                         TM1.c 22.4
TopMetal2   TM2.c 0, left to the chip          TM2.c 0, left to the chip
=========== ================================== ==============================

So the filled copy misses more than TopMetal2's rule. The causes, from the
fill's own measure of the filled copies:

* The kit's filler places fixed grids of squares (3.5 um at a 5 um pitch
  and 4 um at 6 um, at most 44 to 49% of the area they land on), and its
  spacings are set in its dialog, not in a batch run. Outside the SRAMs the
  block's own Metal2 to Metal5 cover 5 to 8% of the area, 72% of Metal2 is
  free, and about half of that takes the filler's squares, so it added 11
  to 15% and the logic area ends at 17 to 20% on these layers, below the
  25% window minimum.
* The SRAMs, 31% of the full die and 36% of the compact die, take no fill.
  They hold 40 to 46% of their area on Metal2 to Metal4 but 20% on Metal5
  and 8% on TopMetal1, so Metal5's 35% and TopMetal1's 25% over the whole
  die need more than 42% and 33% in the logic area.
* Metal1 on the compact part stays at 33.6%: its rows are denser, and the
  filler keeps its Metal1 squares off the cells' own Metal1.

No layout was changed for these. The block's own shapes break no maximum,
and the minimums depend on the chip's fill: a fill denser than the kit
filler's grids reaches them in the logic area, and Metal5 and TopMetal1
need either that or fill over the SRAMs, which the SRAMs' GDS does not
forbid and the chip decides (``integration.rst``, Fill and density).

``make fill-selftest`` on each part (about 2 min) and ``make
fill-fixture-selftest`` on a miniature block (10 s, in CI): the fill step
kept off Activ and GatPoly fails with ``FAIL fill Activ: no fill shapes``;
kept off Metal3 alone (the miniature block only) it fails with ``FAIL fill
Metal3: no fill shapes``.
