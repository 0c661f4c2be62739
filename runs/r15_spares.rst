r15_spares: spare cells, decaps and fewer clock gates
=====================================================

Release 1.1 (``r14_release``) had no spare cell and no decap, so any later
fix needed new base layers and the block brought no decoupling of its own.
This record gives the two deciding layouts of release 1.2. Both carry the
spares (``flow/spares.tcl``, fixed before global placement), the decaps in
the row gaps before detailed routing (``flow/decaps.tcl``) and synthesis
without the 35 gates that cost more than they saved
(``tools/ungated_registers.tcl``). Each was signed off whole; the figures
are the sign-off command's (power at the typical corner on
``test=workload``, setup at the slow corner, hold at the fast one), and the
groups come from ``scripts/power_breakdown.py`` on the same run's
per-instance power. Both were made at 8 threads in the project's build.

The runs
--------

A. 34 clusters, sited by ``scripts/spare_sites.py`` so that every placed cell
   of release 1.1 lay within 230 um of one, for a reach of 250 um. The
   sign-off passed but for the frozen logic (below) and the record. The
   spare check (``make check-spares``) failed: ``hold11509 lies 433 um from
   its nearest cluster, c05, beyond the reach of 250 um``. The hold buffer
   stood at the east edge, at (1910, 423) um, where release 1.1 had no cell,
   so sites that cover only the cells of an earlier layout miss the places a
   new layout or a later fix may use. A first version of the site script had
   also read only the cells whose DEF entry has no ``+ SOURCE``, two thirds of
   them, which hid the problem.
B. The sites cover every free place in the rows, outside the SRAMs and their
   halos, and still take the densest logic first. At 250 um that took 37
   clusters (2.0% of the cells with their ties, 720 cells); the reach was set
   to 280 um from the wire and slack figures (``doc/plan.rst``, Spare cells),
   which takes 30 clusters (540 cells). This is release 1.2's layout.

Two faults of the first attempts were mended before A: odb takes ``FIRM``,
not ``FIXED``, as a placement status (DEF writes it as ``FIXED``), and the
decap placement first put cells into the SRAM halos' placement blockages
and off the site grid at their edges (5,879 and then 3,410 cells failed the
fill step's placement check).

========================== =========== =========== ===========
figure                     1.1         A           B
========================== =========== =========== ===========
workload power, mW         70.58       70.49       70.27
of it standard cells, mW   37.09       37.00       36.78
spare clusters, cells      0           34, 612     30, 540
farthest cell, um          (none)      433         261
decap cells                0           about 60,000 60,057
clock gates                679         644         644
hold buffers               1,544       (not read)  1,225
setup WNS, slow, ns        +0.718      +0.967      +0.730
hold WNS, fast, ns         +0.120      +0.084      +0.085
cell area, um2             619,451     628,120     626,953
wire length, mm            1,913       1,839       1,875
========================== =========== =========== ===========

Cell area excludes the SRAMs, the fill and the decaps and includes the
spares (7,239 um2 in B). The placement check gives B a utilization of 58.6%
of the core, SRAMs included (release 1.1: 58.3%).

Spares
------

Every cluster of B holds the same mix (``doc/plan.rst``), 30 of each:

=================== ===== ==================== =====
cell                cells cell                 cells
=================== ===== ==================== =====
``sg13g2_nand2_1``  60    ``sg13g2_o21ai_1``   30
``sg13g2_nor2_1``   60    ``sg13g2_mux2_1``    30
``sg13g2_inv_1``    30    ``sg13g2_xor2_1``    30
``sg13g2_inv_4``    30    ``sg13g2_sdfrbpq_1`` 30
``sg13g2_buf_1``    30    ``sg13g2_slgcp_1``   30
``sg13g2_buf_4``    30    ``sg13g2_tielo``     120
``sg13g2_a21oi_1``  30
=================== ===== ==================== =====

The spare check reads the final DEF::

    spares: 30 clusters, 540 cells (1.63% of the 33029 other cells), farthest cell 261 um from a cluster (clkbuf_0__01102_, c14)
    PASS spares: 30 clusters, every input tied, every output open, none on a chain, none moved, every cell within 280 um

It also compares each spare with the DEF after global placement, so a
repair, resize or ECO stage that moved or changed one would fail it. The
sign-off's ``structure`` check finds nothing in the spares: their outputs
carry no net and their inputs sit on driven tie nets. An ``[[allow]]`` entry
for them was tried and fails the check (``fail listed: 1 [[allow]] names that
match no finding: constant_output spare_*``), so the configuration has none.
``equiv``, ``rtl`` and ``gatesim`` pass with the spares in the netlist.

Decaps
------

The decap step places cells in the gaps of B after global routing; the ECO
stage then removed 2,524 of them to make room for its 693 new and resized
cells. The final layout holds:

====== ===== ======== ========== ==============
region cells area um2 leakage uW capacitance pF
====== ===== ======== ========== ==============
clock  29061 355789   22.0       988
rows   28779 361619   22.5       1008
sram   2217  27080    1.7        75
total  60057 744488   46.2       2071
====== ===== ======== ========== ==============

Leakage is the typical Liberty's; capacitance comes from
``scripts/decap_capacitance.py`` (17.92 fF a ``sg13g2_decap_4``, 35.47 fF a
``sg13g2_decap_8``, typical models at 1.2 V and 25 C; the Liberty gives no
capacitance). ``scripts/decap_regions.py`` made the table and adds: the
standard cells switch 219 pC a cycle (182 pF at 1.2 V); the decaps hold 11.4
times that capacitance, and one cycle's charge drawn from them alone would
lower the supply by 106 mV. In the global-route step 3,416 gaps were left
to the router, in cells whose Metal2 demand reached its reserve. The
sign-off power run counts the decaps at 0.046 mW and the spares at 0.09 uW.

Power by group and unit
-----------------------

=======================  =========  =========  ======  ======
group                    1.1 cells  1.2 cells  1.1 mW  1.2 mW
=======================  =========  =========  ======  ======
SRAMs                    8          8          33.49   33.49
registers                5656       5656       19.31   19.33
clock gates              679        644        2.28    2.11
clock tree before gates  591        666        5.53    5.93
clock tree behind gates  1771       1589       3.54    2.97
hold buffers             1544       1225       0.68    0.63
other logic              22669      23204      5.74    5.76
spare cells              0          540        0.00    0.00
decaps                   0          60058      0.00    0.05
total                    32918      93590      70.58   70.27
=======================  =========  =========  ======  ======

By unit the largest moves are the blend (3.34 to 3.15 mW) and the leaf setup
(1.28 to 1.12 mW), both with fewer hold buffers and tree cells, and the
filters (5.11 to 5.27 mW next, 5.14 to 5.12 mW previous), which took most of
the ungated registers' multiplexers. Every other unit moved by under
0.15 mW. The release 1.1 figures come from its layout rebuilt by
``make release-1.1`` and its power check run again
(``signoff run ... --only power`` in that tree: 70.577 mW, as recorded).

Clock gates
-----------

``scripts/gate_activity.py`` on the power runs of release 1.1 and of B:

======================== ========= =========
gates, by open fraction  1.1       B
======================== ========= =========
under 10%                437       437
10 to 50%                45        45
50 to 90%                0         0
90 to 99%                196       161
99% and more (main gate) 1         1
inferred gates, bits     654, 5073 619, 4806
gate cells, mW           2.277     2.107
clock saved, mW          27.890    27.602
gates that cost more     35        3
======================== ========= =========

The 35 gates were left out as planned. The estimate had put their net
saving at 0.034 mW, within its own error; the gate cells' power fell by
0.17 mW. After regrouping, three other inferred gates now cost slightly
more than they save; they were left as they are.

The tree and timing
-------------------

The 267 ungated registers now hang on the main gate's branch, so the tree
before the gates grew by 75 cells and the one behind them shrank by 182. The
mean insertion at the slow corner rose from 2.457 to 2.682 ns, the skew
from 0.439 to 0.466 ns and the port skew from 0.294 to 0.310 ns (limit
0.5). The worst setup path is in the interpolator's lane stepper, as in
release 1.1. The IR drop rose from 0.071% to 0.096% of VDD, at a leaf buffer
of the clock tree.

Not checked
-----------

The spares were not wired into a trial fix, so no metal-only change has
been routed with them. The decaps' capacitance is that of the transistor
netlists (no layout extraction, typical corner only), and their effect on
the supply was estimated from the charge per cycle, not simulated. The
gate estimate rests on the zero-delay activity of one workload seed.
