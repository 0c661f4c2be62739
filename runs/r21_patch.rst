r21_patch: the zero-size rule in metal only on release 1.2's spares
===================================================================

Release 1.3 changes one register's next state (the pending copy's
``enable``, ``doc/plan.rst``, Settings) and makes the change in metal on
release 1.2's routed layout. ``make release-1.2`` rebuilt that layout from
commit ``ed04c20`` at 8 threads; its final DEF has the SHA-256 ``7e78ba2b...``
of ``r19_release``. ``make patch`` then took 20 s: the routing session 3 s,
the splice 2 s, the antenna check and the database 1 s, and the flow's
report and GDS the rest. The figures below are from the project's build of
commit ``914ae7c`` with the documents of this record; the whole sign-off of
the same layout is ``r22_signoff``.

The patch
---------

In release 1.2's netlist the pending enable's flop takes its data from the
o21ai ``_19638_`` (at 860.6, 997.9 um), whose input A1 carried
``~transfer_data[0]``. A1 now carries ``~(transfer_data[0] & |width &
|height)``. The 18 gates take every logic spare of the two clusters nearest
the transfer register but their buffers and XOR (``flow/patch_gates.txt``;
w and h are the width and height bits, e the enable):

===================== ======= ============ =================================
spare                 cluster place (um)   function
===================== ======= ============ =================================
``spare_c24_nor2_0``  24      978.7, 933.7 ``~(w0|w1)``
``spare_c24_nor2_1``  24      980.6, 933.7 ``~(w2|w3)``
``spare_c29_nor2_0``  29      918.7, 1236  ``~(w4|w5)``
``spare_c29_nor2_1``  29      920.6, 1236  ``~(w6|w7)``
``spare_c24_nand2_0`` 24      974.9, 933.7 ``w0|w1|w2|w3``
``spare_c29_nand2_0`` 29      914.9, 1236  ``w4|w5|w6|w7``
``spare_c24_mux2``    24      1001.8, 929.9 ``h0|h1`` (S and A1 on h0)
``spare_c29_mux2``    29      941.8, 1232  ``h2|h3`` (S and A1 on h2)
``spare_c24_inv_1``   24      984.5, 933.7 ``~h4``
``spare_c24_inv_4``   24      985.9, 933.7 ``~h5``
``spare_c29_inv_1``   29      924.5, 1236  ``~h6``
``spare_c29_inv_4``   29      925.9, 1236  ``~h7``
``spare_c24_nand2_1`` 24      976.8, 933.7 ``h4|h5``
``spare_c29_nand2_1`` 29      916.8, 1236  ``h6|h7``
``spare_c29_a21oi``   29      936.5, 1236  ``~(h0|h1|h2|h3)``
``spare_c29_o21ai``   29      938.9, 1236  ``~(e&(h4|h5|h6|h7))``
``spare_c24_a21oi``   24      996.5, 933.7 ``e&|h``
``spare_c24_o21ai``   24      998.9, 933.7 ``~(e&|w&|h)``, into ``_19638_``/A1
===================== ======= ============ =================================

Six of the transfer register's bits reset to 1 and are held inverted in
their flops (26 to 29, 33 and 37); the patch takes them from the inverters
behind (``_02854_`` to ``_02881_``), which already fed the pending copy.

Routing
-------

The routing session holds 33,550 nets as fixed special wires and routes the
40 whose pins change on Metal2 to Metal4: 6,566 um of wire, 0 markers, 0
antenna faults in the router and in ``check_antennas``. Two tie nets lose
all their loads and keep their tie alone. The longest legs run between the
two clusters, 300 um apart, mostly on Metal4:

=================================== ========= ======== =========================================
net                                 before um after um after, by layer (um)
=================================== ========= ======== =========================================
``size_check_width_high``           0         391      Metal2 4, Metal3 86, Metal4 302
``size_check_height_or01``          0         379      Metal2 49, Metal3 72, Metal4 258
``size_check_height_low_zero``      0         362      Metal2 13, Metal3 60, Metal4 289
``size_check_height_high_zero``     0         361      Metal2 7, Metal3 58, Metal4 296
``size_check_height_or45``          0         341      Metal2 5, Metal3 38, Metal4 299
``u_settings_ring.transfer_data[0]`` 16       341      Metal2 13, Metal3 29, Metal4 300
``u_settings_ring.transfer_data[34]`` 75      323      Metal2 122, Metal3 99, Metal4 102
``_02874_`` (h2)                    83        309      Metal2 34, Metal3 88, Metal4 188
``size_check_enable_n``             0         204      Metal2 64, Metal3 140
``_02809_`` (the old A1 net)        109       98       Metal2 3, Metal3 95
12 other transfer-register nets     25 to 88  101-304  Metal2 to Metal4
12 other new nets                   0         4-26     Metal2 and Metal3, inside a cluster
4 tie nets that lose loads          9 to 23   9 to 11  Metal2 and Metal3
2 tie nets left without load        35        0        none
all 42                              1,168     6,566
=================================== ========= ======== =========================================

The frozen check against release 1.2's final DEF:

::

    PASS  frozen       10 of 10 items passed
    base_layers 0 changes, pins 0, pin_order 0, outline 0,
    layer/Metal5 0, layer/Via4 0, layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0, layer/TopMetal2 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

Masks
-----

``make check-masks`` flattens both GDS files from the top cell and XORs
them layer by layer (``scripts/signoff/compare_masks.py``, 2 minutes):

::

    layer                        gds  shapes before  shapes after  differ   area um2 texts
    Metal1.drawing             8/0          3463671       3463687       0      0.000 same
    Metal2.drawing            10/0          1968032       1968132     913    133.497 same
    Via1.drawing              19/0          1354647       1354663      80      0.920 same
    Via2.drawing              29/0           764781        764834     416      4.853 same
    Metal3.drawing            30/0           761077        761266     458    409.312 same
    Via3.drawing              49/0           416509        416545      54      1.949 same
    Metal4.drawing            50/0           101948        102032     110    737.948 same
    Via4.drawing              66/0           202443        202443       0      0.000 same
    Metal5.drawing            67/0            41205         41205       0      0.000 same
    TopVia1.drawing          125/0            23504         23504       0      0.000 same
    TopMetal1.drawing        126/0             7236          7236       0      0.000 same
    masks that differ: Metal2.drawing, Metal3.drawing, Metal4.drawing, Via1.drawing, Via2.drawing, Via3.drawing
    PASS masks: only Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3 may differ, and only such layers do

Every base layer (Activ, GatPoly, Cont, NWell, pSD and the rest) and every
pin and label layer is the same. Metal1 holds 16 more shapes, the router's
landing pads, but each lies inside the cells' own Metal1, so the Metal1 mask
is unchanged. The chip team orders six new masks: Via1, Metal2, Via2, Metal3,
Via3 and Metal4.

Timing of the patched paths
---------------------------

Every path through the patch runs from the transfer register on
``clk_ring`` to the pending enable on ``clk_core``, a crossing that the
constraints time to one core period (7.142 ns) and leave out of hold. The
rerouted transfer-register nets also carry the scan data of the ring's chain
and the other pending bits. ``make patch-timing`` on the hand-off's
extraction (``build/flow/patch/timing_*.rpt``):

======== ================ ================
corner   worst setup, ns  worst hold, ns
======== ================ ================
slow     +4.116           +0.660
typical  +5.274           +0.390
fast     +5.933           +0.235
======== ================ ================

The worst setup path at the slow corner runs from ``transfer_data[36]``
through cluster 24's ``inv_4`` and ``nand2_1``, cluster 29's ``o21ai``, back
to cluster 24's ``a21oi`` and ``o21ai`` and into ``_19638_``: 2.665 ns of
arrival against 7.142 ns. Its worst slew, 0.72 ns, is at the output of
cluster 29's ``o21ai``, which drives the 361 um leg back to cluster 24; the
kit allows 2.5 ns. The hold figures are those of the scan and pending-copy
paths on the rerouted transfer-register nets.

The sign-off's own slack is unchanged: setup +0.730 ns at the slow corner and
hold +0.085 ns at the fast one, both on paths the patch does not touch.

Power, idle and throughput
--------------------------

The patch's gates switch only when the settings change, so the workload
power hardly moves: 70.28 mW in ``r22_signoff`` (standard cells 36.79 mW,
SRAMs 33.49 mW) against 70.27 mW for release 1.2, within the goal of 78 mW.
Idle power stays at 2.4% of the workload's standard-cell power between
frames and in mid-frame (``make check-power-idle``, limit 15%). The
workload runs 17,563 cycles at 1,865 pixels per kilocycle, as in release
1.2, and every bench run but ``test=settings`` gives release 1.2's output to
the cycle (``r20_zero_size``).

Checks
------

On the patched layout the sign-off passed whole (``r22_signoff``). Among its
checks: equiv proved all 5,673 registers' next states equal to the new
RTL's synthesized netlist, and rtl proved the patched register equal to the
new RTL (183 of 19,509 compare points, none in the settings, rest on the
random runs). ``make check-spares`` knows the patch: 18 spares used as
listed, the other 522 tied and open. The self-tests of the release's own
scripts fail as they should: ``make patch-selftest`` (a spare moved by one
site and a held net rewired, each refused by the splice; a patch net
missing from the layout, refused by the timing report), ``make
check-masks-selftest`` (a square added on Metal5), ``make
check-spares-selftest`` (the patch's first gate without its output net) and
``make handoff-selftest`` (the patch's last gate unwired in the hand-off
netlist).

What went wrong first
---------------------

The first routing session took the net names of the patch table through
Tcl's list parsing, which dropped the backslashes of
``transfer_data\[23\]``, so it made new nets under the plain names and left
11 pins open (the router listed them in DRT-9828). The table is now split on
white space. The same run found no net for six of the bits, which led to the
inverted flops above. A first splice also deleted the two tie nets left
without load; the frozen check then counted their tie cells as removed
(``cells_removed 2``), so those nets now stay with their tie alone.

Not checked here: the kit's extra DRC rules, in ``r23_drc``; density, as
for every release.

.. image:: r21_patch/layout.png

Release 1.3's layout, spare clusters in orange and the 18 used spares and
``_19638_`` in red (the two clusters at the top centre).

.. image:: r21_patch/patch.png

The patch alone: the wires of the 40 routed nets between cluster 29 (top),
cluster 24 (bottom right) and ``_19638_`` (left), drawn from the routing
session's DEF, in which no other net has wires.
