r03_route: global and detailed route
====================================

Global routing uses the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. On the first run 141 gcell edges were over the
adjusted capacity by 208 tracks, all with free tracks left, so there was no
real overflow. The congestion report put them at the mouths of the SRAM
channels, on Metal3, where the tap data leave the channels for the spine. The
tightest area was 104% of what detailed routing can fill.

We tried a region adjustment of 0.25 on Metal3 inside the four channels. It
took 50,000 tracks off Metal3 in all instead of freeing them, and the edges
over capacity rose to 369 (1,084 tracks), so we dropped it.

The first detailed route left five markers, all on Metal1:

::

    Short  net:VDD inst:u_window_next.u_bank_r0_w0.u_sram
           (20.16 223.02) - (722.99 223.24) on Metal1
    Short  net:VSS inst:u_window_prev.u_bank_r0_w0.u_sram
           (20.16 1141.56) - (722.99 1141.78) on Metal1

The upper bank of each SRAM pair sat exactly on a row boundary, so the Metal1
rail of the row under it, and the supply pins of the cells in that row, reached
0.22 um into the bank's Metal1 obstruction. Cutting the rail back along the
bank only exposed the cells' own rails (191 markers). We therefore moved the
upper banks up from the row boundary in ``flow/macros.tcl``, and
``flow/taps.tcl`` now finds the tap row under them by snapping down to the row
grid.

=========================== ======================================
offset of the upper banks   detailed route
=========================== ======================================
0                           5 markers (rails on the obstruction)
0.5 um                      36 SRAM pins without access (DRT-0073)
0.84 um                     7 SRAM pins without access
1.68 um                     no marker
=========================== ======================================

Off the 0.42 um grid of the horizontal tracks the SRAM pins lost their
access, and two tracks were not enough either. The whole sign-off of
``r05_signoff`` later showed that 1.68 um is too little for the wells, and the
offset is now 2.52 um, which also routes without a marker. With it both
windows' channels are 65.89 um instead of 63.37 um, and the floorplan check
still passes. Global routing then had 54
edges over the adjusted capacity by 59 tracks, the tightest area at 96%, and
the router needed six rounds, about 4 s, to reach no marker. In the last
build, with the offset of 2.52 um and the main clock gate held at its pin,
91 edges are over the adjusted capacity by 117 tracks, again all with free
tracks, and the tightest area is at 99%.

We first put an antenna diode beside each SRAM input and each cell input that
an SRAM drives (688 diodes). The SRAM's LEF does carry antenna gate areas,
so the antenna check sees these pins, and we took the diodes out. The
router's own antenna repair adds 26 diodes at global route and more after
detailed routing, and the antenna check then finds nothing.

=================== ===========================
global route        value
=================== ===========================
setup WNS, slow     +0.846 ns after repair
hold WNS, fast      +0.100 ns
overflow            0 (91 edges over the adjusted capacity, with free tracks)
wire length         2,264 mm
detailed route      0 markers, 0 antenna violations
=================== ===========================
