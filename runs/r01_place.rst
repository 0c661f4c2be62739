r01_place: first synthesis and trial placement
==============================================

The first synthesis of the full RTL at 7.142 ns, with every register kept
under its own name, gave 32,409 cells (30,241 without buffers and ties, 5,656
registers) and 1,293,439 um2 with the eight SRAMs. We then synthesized the
other settings of ``NODE_FIFO_QUADS`` to see how far it moves the size.

================= ======= =========== ========= ============
NODE_FIFO_QUADS   cells   logic cells registers area um2
================= ======= =========== ========= ============
1                 30,186  28,221      5,237     1,257,382
2                 32,409  30,241      5,656     1,293,439
3                 34,337  31,769      6,076     1,326,176
================= ======= =========== ========= ============

The sign-off size check counts cells without buffers and ties, and the
specification's ceiling of 62,000 is twice the planned 31,000 in that
measure, so we compare logic cells. A depth of 2 comes to 30,241, 759 below
the plan, and a depth of 3 to 31,769, 769 above, so we keep the planned 2.
It also gives each quad its grid without waiting.

The floorplan from 54% of 1,323,841 um2 at 3:2 is a core of 1,895.0 by
1,258.7 um (effective utilization 54.2%) in a die of 1,935.6 by 1,303.8 um.
The SRAM columns start at x = 20.16 and 1,212.00 um, the next-frame pairs at
y = 22.68 (MX) and 223.02 (R0), the previous-frame pairs at 941.22 (MX) and
1,141.56 (R0). Channels are 63.37 um, the spine 489 um and the logic band
581 um.

The first placement had the tap registers spread by the placer, and the
SRAM read path to them missed by 0.37 ns. We now place every tap register in
the channel right in front of its ``B_DOUT`` pin and keep its read-data net
free of buffers, which gave the read path about +1.07 ns. After detailed
placement, with scan flops, clock gates, OCV and uncertainty in and ideal
clocks, the slow corner shows:

========================== =========
figure                     value
========================== =========
setup WNS                  +0.666 ns
setup TNS                  0
recovery WNS (reset tree)  +1.728 ns
hold WNS, fast corner      -0.445 ns
========================== =========

Hold is left to the repair after the clock tree. A trial global route on this
placement used 21% of the routing resources with a little overflow at a
layer adjustment of 0.3. ``layout.png`` shows the placed design with the
grid hidden: the SRAM pairs north and south with the tap channels between
them, the spine, and the logic band.
