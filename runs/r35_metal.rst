r35_metal: the frame-start race fixed in metal on release 2.0's spares
======================================================================

Release 2.2 fixes review row T5 on release 2.0's routed layout, which ``make
layout`` rebuilds in place (final DEF ``a6f9af40...``, as in
``r33_signoff``). ``make metal`` reconnects spares, routes the changed nets
with every other net held and splices them into release 2.0's DEF. It took
25 s at 8 threads, most of it in the flow's report and GDS steps. The
figures are from the build of commit ``ad1fe5a``; the fixed layout's final
DEF has the SHA-256 ``abbabe9b...``. The whole sign-off of the fixed layout
is ``r37_signoff``.

The hold that did not fit
-------------------------

The first trial followed the plan's first idea: hold the landing for one
cycle while ``node_ready`` is high and ``could_start`` says that the beat
offered may be a frame's first. Release 2.0's netlist has ``could_start`` as
the nand of ``_04490_`` and ``_04491_``, the two terms that ``_21452_`` reads
for ``node_ready``'s next state, and the copy is 39 recirculating muxes whose
select comes from the xnor ``_20084_`` (``handover_pending`` inverted)
through five inverters beside the settings core at y = 430 um. The bits
placed beside the node FIFO, 430 um north, take the select through
``rebuffer5647`` and ``net5638``, which also feeds the wake-up term
``_21463_``.

The trial used 12 spares of clusters 21 and 11 and routed 26 nets. Its
timing on the fix's own extraction was met (changed endpoints +0.411 ns at
the slow corner), but the mask comparison failed:

.. code-block:: text

   Via4.drawing (66/0) differs: 4 shapes, 0.144 um2
   Metal5.drawing (67/0) differs: 6 shapes, 39.188 um2
   FAIL masks: 2 faults

The routing session reroutes a net whose pins change from scratch below
Metal5, and two of the nets had Metal5 in release 2.0: ``net5554``,
``node_ready``'s flop output, and ``net5638``. Of the 3,071 nets with Metal5
or Via4 in release 2.0, these are the two that the hold cannot avoid. Every
copy of ``node_ready`` near the settings core or the node FIFO runs on
Metal5 (``net5959`` too), and the north copy bits hang on ``net5638``
together with the wake-up, which must keep the raw pending. Forming the
landing south of ``rebuffer5647`` instead leaves ``net5638`` as it is, but
``could_start`` arrives at 5.3 ns and the branch from ``rebuffer5647``'s
input to the north copy bits takes 1.8 ns, against 7.79 ns required at their
D inputs, before the wire to the south and the sign-off's pessimism. So we
took the plan's alternative, a third stage of the request.

The fix
-------

``flow/metal_gates.txt`` lists every pin that changes. The spare flop of
cluster 12 is the third stage, ``request_landing``, on the request
synchronizer's ungated leaf ``clknet_leaf_7_clk_core`` and reset net
``_03142_``, with its test enable on ``net10565`` (``scan_en``), and it
follows the synchronizer's second stage on scan chain 2. The xnor
``_20084_`` and the acknowledge's D input move to it, so the copy and the
acknowledge load on the same condition. A spare xor builds the raw pending
again and a buffer sends it north to cluster 21, where it gates the pending
enable that ``_21452_`` reads and joins the wake-up term ahead of
``_21464_``.

==================== ======= ============= ===================================
spare                cluster place (um)    function
==================== ======= ============= ===================================
``spare_c12_flop``   12      833.3, 529.2  ``request_landing``
``spare_c11_xor2``   11      841.4, 514.1  raw ``handover_pending``
``spare_c11_buf_4``  11      830.9, 514.1  the same, sent north
``spare_c21_inv_1``  21      684.5, 895.9  ``~enable``
``spare_c21_nor2_0`` 21      678.7, 895.9  ``enable & ~handover_pending``
``spare_c21_nor2_1`` 21      680.6, 895.9  ``~(wake terms | pending)``
``spare_c21_inv_4``  21      685.9, 895.9  wake terms or pending
==================== ======= ============= ===================================

Five other cells change one pin each: ``_20084_``/A, the acknowledge's D,
``pending_settings[5]``'s scan input, ``_21452_``/B1 and ``_21464_``/B1. No
cell is added, removed, moved or resized.

Routing
-------

The session held 33,864 nets as fixed shapes and routed 19 on Metal2 to
Metal4: 2,796 um of wire and 192 vias, 0 markers, and 0 antenna faults in
``check_antennas``. The longest is the raw pending from cluster 11 to
cluster 21 (537 um, mostly on Metal4). From ``metal_wires.txt``:

============================================= ====== ====== ====== ===== ====
net                                           Metal2 Metal3 Metal4 total vias
============================================= ====== ====== ====== ===== ====
``handover_pending``                          3.8    153.1  379.7  536.7 8
``handover_request_landing``                  3.8    263.2  100.9  367.9 12
``_03142_`` (reset)                           70.6   121.7  132.7  325.0 20
``u_settings_core.transfer_acknowledge``      54.2   134.8  115.9  304.9 18
``net10565`` (``scan_en``)                    36.0   99.3   90.3   225.6 21
``clknet_leaf_7_clk_core``                    28.7   102.0  82.4   213.2 16
``u_settings_core.u_request_sync.stage2``     5.0    95.5   96.2   196.7 11
``u_settings_core.pending_settings[0]``       26.5   58.5   82.3   167.3 11
``_04503_``                                   1.7    138.1  0      139.8 4
``handover_wake``                             4.2    132.3  1.7    138.2 8
``handover_start_enable``                     1.3    35.9   31.9   69.1  6
three short nets and five tie nets            31.6   80.3   0      111.9 57
============================================= ====== ====== ====== ===== ====

.. image:: r35_metal/fix.png

The picture shows the fix's wires alone over the cells between 480 and
900 um in x and 380 and 940 um in y, with the changed cells in red;
``r35_metal/layout.png`` shows the whole block.

Masks
-----

``make check-masks`` compares the two GDS files layer by layer with an XOR.
Six masks differ and every other layer is the same:

============== =============== ========
layer          shapes that     area um2
               differ
============== =============== ========
Metal2         594             45.069
Via1           44              0.694
Via2           243             3.517
Metal3         302             322.211
Via3           37              1.336
Metal4         62              232.450
============== =============== ========

Metal1 gains seven shapes that merge with existing ones, so its XOR is empty.

Timing
------

``make metal-timing`` extracts both layouts from their DEF with the LEF's
cut resistance, scales the capacitance by 1.12 and 0.88 for the slow and fast
corners, and times them on the sign-off's constraints. The 41 changed
endpoints (``node_ready``'s D, the copy and the acknowledge):

============== =========== =========== ========== ==========
corner         setup       setup       hold       hold
               before (ns) after (ns)  before     after
============== =========== =========== ========== ==========
slow           +1.756      +1.382      +0.619     +0.620
typical        +3.362      +3.151      +0.350     +0.350
fast           +4.286      +4.169      +0.200     +0.201
============== =========== =========== ========== ==========

The worst path of the whole block stays +0.176 ns at the slow corner
(+0.178 before) and hold +0.127 ns at the fast corner. The only worse path
through a routed net is the idle counter's, through the new wake-up term:
+0.421 ns at the slow corner. Every routed net has at least +0.227 ns of
hold slack at the fast corner. These are the fix's own figures; the
sign-off's are in ``r37_signoff``.

Checks on the fixed layout
--------------------------

* Equivalence of the fixed layout's netlist with the patched RTL (a
  stand-alone run with the project's equivalence settings): equivalent.
* ``make check-spares``: the seven spares as listed, the flop on a chain,
  every other spare tied and off the chains.
* ``make check-scan`` and ``make check-scan-lengths``: nine chains shift at
  their traced lengths; chain 2 has 693 flops, one more than stitched.
* ``make check-clock-tree`` at three corners, with the fix's flop on the
  synchronizer's leaf.
* ``make check-reset-x``: no control output unknown after reset.
* The bench of release 2.1 passes on the patched RTL but for its edge-4
  case, whose expectation the specification changes (``r36_bench``).

Not run here: the sign-off's DRC, LVS and antenna checks (``r37_signoff``),
and the kit's extra DRC rules.
