r11_gating: clock gates on the registers that hold, and a tree for them
======================================================================

Release 1.0 (``r10_release``) took 92.67 mW on the workload, of which the
registers took 36.59 mW and the clock tree 13.70 mW: nearly all 5,656
registers were clocked every cycle and held their values through a
multiplexer. This record gives the deciding layouts of release 1.1 in order.
Each figure is the sign-off command's, from ``signoff run ... --only
electrical,slack,power,clocks`` on that layout (power at the typical corner
on ``test=workload``, setup at the slow corner, hold at the fast one), and
the cell counts come from ``scripts/power_breakdown.py`` on the same run's
per-instance power. ``r12_signoff`` signs off the last one whole.

The runs
--------

A. Synthesis gates every enable (``set_clock_gating -min_bits 3 -max_bits
   8`` with ``sg13g2_slgcp_1``). At first it gated nothing in the core: the
   synthesis report said ``16 clock gates for 78 bits ... 64 with a late or
   untimed enable``, all of them on the ring. Small trials showed the cause:
   a register's asynchronous clear under a timing exception, or behind an
   untimed input, keeps its hold multiplexer, and every core register's clear
   passes the scan bypass multiplexer selected by ``test_mode`` under the
   resets' max-delay exception. The constraints' new mode ``synthesis`` times
   the resets and ``test_mode`` as inputs instead, and synthesis then reports
   ``654 clock gates for 5073 bits, of which 0 keep a multiplexer; no gate for
   48 bits in small sets``. The netlist fell from 32,409 to 22,690 cells. The
   layout still derived its outline from the netlist's area, so this die was
   smaller than release 1.0's and its pins had moved.
B. The registers of each enable regrouped by place after the second global
   placement (``flow/gate_groups.tcl``). Synthesis fills an enable's gates in
   bit order, so a gate's registers spanned 180 um (x + y) on average, up to
   820 um, and the tree built up to seven leaves behind one gate. After
   regrouping the span was 130 um on average. Outline as in A.
C. Release 1.0's die, core and pins (``flow/pins_release_1_0.tcl``); the
   regrouping also after the first global placement, so that the second
   pulls each group together (span 96 to 104 um); each scan chain takes a
   gate's registers one after another; a buffer again on the inputs on which
   timing-driven placement had hung logic beside the input buffer
   (``fill_prev_valid``, ``fill_next_valid``: the sign-off's port-buffer rule
   failed on them in a whole run of this layout before the fix).
D. Tried and not kept: buffers as the leaf drivers
   (``-sink_clustering_buffer``). Fewer cells and hold buffers, but 0.39 mW
   more than C.
E. Leaf clusters up to 100 um (``-sink_clustering_max_diameter 100``, from
   60), the span of a gate's registers after regrouping. This is release
   1.1's layout, signed off whole in ``r12_signoff``.

Two more settings were tried on the layout of A and judged at the tree
alone, from the tree builder's report: inverters left out of the tree
(insertion 3.87 to 4.10 ns, 3,647 buffers) and a looser leaf slew of 0.15
or 0.2 ns (3,576 and 3,682 buffers). Neither cut the tree, so neither went
further.

========================== ========= ========= ========= ========= ========= =========
figure                     1.0       A         B         C         D         E
========================== ========= ========= ========= ========= ========= =========
workload power, mW         92.67     71.87     70.83     70.79     71.18     70.58
clock gates                41        679       679       679       679       679
tree cells before gates    1,326     655       640       677       589       591
tree cells behind gates    150       3,089     2,521     2,169     1,913     1,771
hold buffers               1,481     1,903     1,805     1,796     1,561     1,544
insertion, mean, slow, ns  2.394     2.828     2.513     2.482     2.334     2.457
skew, slow, ns             0.468     0.497     0.504     0.495     0.493     0.439
port skew, slow, ns        0.348     0.335     0.359     0.357     0.316     0.294
clock slew, typical, ps    53        52        54        53        69        55
setup WNS, slow, ns        +0.700    +0.719    +0.785    +0.679    +0.732    +0.718
hold WNS, fast, ns         +0.137    +0.098    +0.119    +0.117    +0.117    +0.120
========================== ========= ========= ========= ========= ========= =========

All runs were made at 8 threads: A, B and C in the project's build, D and E
in a second work tree, where E gave the same final DEF, byte for byte, as
``make layout`` from the committed files then did in the project's build.
Insertion and skew are the sign-off's ``clock_latency_ns`` and
``clock_skew_ns``.

The tree before and after
-------------------------

Before the gates, the tree of release 1.1 has 591 cells where release 1.0
had 1,326, because the gates now stand for groups of up to 8 registers. The
cells behind the gates rose from 150 to 1,771: the gate has one drive
strength, and its slew at eight loads (about 0.2 ns at the slow corner) is
above the tree's leaf aim of 84 ps, so almost every gate drives its
registers through a leaf of the tree, built as an inverter pair. These cells
switch only while their gate is open. Grouping by place and the wider leaf
clusters took them from 3,089 (A) to 1,771 (E); what is left is about one
leaf for each gate, which only a stronger gate with a test enable would
remove, and the kit has none.

The mean insertion delay is 2.457 ns against 2.394 ns, 0.06 ns more, for the
gate in every gated branch. Skew fell from 0.468 to 0.439 ns and the port
registers' spread from 0.348 to 0.294 ns.

Hold buffers rose from 1,481 to 1,903 in A. Counted by where each chain of
hold buffers ends, B put 580 chains before scan inputs, against 273 in
release 1.0: neighbours in a chain sat behind different gates, on branches
that arrive apart. With the chains taken gate by gate (C) and the wider
leaves (E), 165 chains end at scan inputs; 345 end at data inputs, against
163 in release 1.0, since more register pairs now sit on separate gated
branches. The 1,544 hold buffers take 0.68 mW.

Gating checks at the slow corner (the sign-off's timing of ``r12_signoff``,
its ``sta.tsv``): the worst setup to a gate's enable is +0.892 ns
(``fill_next_valid`` to ``clockgate$_356/GATE``) and the worst hold +0.570 ns
(``ring_update`` to ``clockgate$_647/GATE``); at the fast corner +2.185 ns
and +0.183 ns.

Power by group and by unit
--------------------------

Release 1.0 (``r10_release``) against release 1.1 (``r12_signoff``), written
by ``scripts/power_breakdown.py`` from the two runs' ``power/instances.tsv``
and final netlists. Unnamed cells count to the unit whose registers their
output reaches first; tree cells before the gates mostly count to the unit
of the gates they feed.

=======================  =====  =====  =======  =======
group                    1.0    1.1    1.0 mW   1.1 mW
                         cells  cells
=======================  =====  =====  =======  =======
SRAMs                    8      8      33.49    33.49
registers                5656   5656   36.59    19.31
clock gates              41     679    0.14     2.28
clock tree before gates  1326   591    13.70    5.53
clock tree behind gates  150    1771   0.74     3.54
hold buffers             1481   1544   0.60     0.68
other logic              32910  22669  7.41     5.74
total                    41572  32918  92.67    70.58
=======================  =====  =====  =======  =======

=================  =====  =====  =======  =======
unit               1.0    1.1    1.0 mW   1.1 mW
                   cells  cells
=================  =====  =====  =======  =======
u_window_prev      1644   1641   19.33    19.58
u_window_next      1658   1697   19.40    19.41
u_interpolator     6621   5949   9.64     6.15
u_pixel_output     4791   2933   8.21     4.22
u_node_fifo        4259   2185   7.27     1.17
u_leaf_setup       6380   4893   6.81     1.28
u_filter_next      3224   2590   5.51     5.11
u_filter_prev      3213   2618   5.46     5.14
u_blend            2690   2415   3.19     3.34
u_subdivider       3063   2616   1.93     0.54
u_fill_prev        1011   685    1.81     1.43
u_fill_next        833    624    1.72     1.32
(none)             858    963    0.70     0.91
u_frame_control    550    410    0.72     0.12
u_settings_core    203    178    0.56     0.46
u_idle_control     114    115    0.26     0.28
u_settings_ring    434    384    0.11     0.08
u_reset_both_core  11     10     0.01     0.03
u_reset_core       9      5      0.02     0.01
u_reset_both_ring  3      4      0.00     0.00
u_reset_ring       3      3      0.00     0.00
total              41572  32918  92.67    70.58
=================  =====  =====  =======  =======

The idle units gained most: node FIFO, leaf setup, subdivider, frame control
and pixel output together went from 24.9 to 7.3 mW. The windows (SRAMs and
their tap registers, already gated in the RTL), the filters and the blend
are busy and stayed as they were; the blend and the previous window rose by
0.15 and 0.25 mW. Standard cells alone fell from 59.18 to 37.09 mW (37%).

Not checked here
----------------

* Which gates stay open most of the workload: the gates on the busy filter
  and blend registers save little and may cost a little; none was taken
  out, for lack of a per-gate activity figure.
* The behind-gate power on other workloads than ``test=workload``.
* The tried settings of D and of the tree alone were judged on one layout
  each.

``layout.png`` shows layout E (Metal1, Metal5 and TopMetal1 hidden).
