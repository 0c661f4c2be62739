r41_compact_floorplan: the compact part's channels, judged at global route
===========================================================================

Commit ``0424b11`` with the compact part's configuration as first written
(die 1,794.24 x 1,194.48 um, release 3.0's 60 um channels and 20 um halos),
then four variants of the channel in build folders of their own, each run
with ``make PART=compact FLOW_CONFIG=... BUILD=... global-route`` to global
routing. Synthesis at 7.142 ns gave 23,187 cells, 1,228,026 um2 with the
SRAMs, 60.9% of the core at the floorplan. The pictures are the legalized
placements, with the previous frame's filter in red, the next frame's in
orange and the node FIFO in blue.

================ ======= ===================== ============= ============ ==========
channel          lane    over adjusted         die over      slack after  picture
                         capacity, end         100%          the tree
================ ======= ===================== ============= ============ ==========
60 um            none    1,221 tracks, 680     0.5%          +0.801 ns    ``channel_60.png``
                         edges
90 um            none    1,356 tracks, 751     0.3%          +0.770 ns    ``channel_90.png``
                         edges
100 um           none    1,107 tracks, 461     0.3%          +0.729 ns    ``channel_100.png``
                         edges
80 um            50 um   5 tracks, 4 edges     0.0%          +0.418 ns    ``channel_80_lane.png``
100 um           70 um   2 tracks, 2 edges     0.0%          +1.025 ns    ``channel_100_lane.png``
================ ======= ===================== ============= ============ ==========

Every run ended with no edge short of free tracks; the column gives the
tracks over the router's adjusted capacity after the last repair. Slack is
the flow's, at the slow corner on placement parasitics.

With 60 um channels the overflow sat at the four channel mouths, nearly all
horizontal (1,129 of 1,221 tracks), worst in the east channels next to the
spine. Both filters filled the 308 um spine and spilled into those mouths,
where the 64 tap wires of each pair also run toward the spine. Overflow by
100 um square (tracks over the adjusted capacity, x and y of the square's
lower left corner):

.. code-block:: text

      y\x   ...   600   700   800   900  1000  1100  1200 ...  1700
     1000           3    16     .     .   175   138    21         .
      900          15    22     1     .   189   153    14        30
      200          32    30     .     .    85    48     6         .
      100          75    58     .     .   139    67     5         .

The worst column (x = 1,080 um) offered 185 horizontal tracks across the
72 um of the channel's gcells and the wires wanted 262, so the channel needs
about 262 / 2.57 = 102 um of height. At 90 and 100 um the mouths cleared,
but placement drew the node FIFO's registers into the west channels, and
their wires to the band, which cannot cross an SRAM (no vertical tracks
over it), ran through the die's 20 um margin at the west edge:

.. code-block:: text

      y\x     0   ...   600   700
      900   127          33    57
      800   325           .     .
      300   276           .     .
      200   148          23    28

A soft placement blockage over the middle 70 um of each 100 um channel (the
lane of ``flow/macros.tcl``, ``SRAM_CHANNEL_LANE``) keeps other units out
of the channels and leaves 15 um next to each pin edge for the taps and
address registers. Global routing then ended 2 tracks over the adjusted
capacity on 2 edges at the south-east corner of the west spine's halo, with
free tracks, the tightest area at 89% of what detailed routing can fill,
and the filters back in the spine (``channel_100_lane.png``). The 80 um
channel with a 50 um lane also routed but left 4 edges and the lower slack.
The compact part takes 100 um with the 70 um lane, and the band keeps
393 um between the windows.

That floorplan was routed to the end with no spares as the part's trial
(detailed routing 0 violations, ECO stage setup +0.998 ns and hold +0.135
ns). Its DEF gave the spare sites (``scripts/spare_sites.py ... --reach 280
--core 20.16 22.68 1774.08 1171.8``, 25 clusters, every place within 260 um)
and the supply feed points (``scripts/supply_sources.py ... --pitch 190
--first 100 195``, 150 of each net), and its power the budget of
``runs/r42_compact_power.rst``.

Not run: a smaller halo, and channels between 80 and 100 um with other
lanes.
