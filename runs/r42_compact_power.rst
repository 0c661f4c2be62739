r42_compact_power: the compact part's power budget
===================================================

The goal is 71.0 mW on the sustained workload at 7.142 ns. Each figure here
is the sign-off's power check alone (``signoff run ... --only power``, the
bench's activity on the routed netlist with its parasitics), and the groups
come from ``scripts/power_breakdown.py`` on the same run's
``power/instances.tsv``. Release 1.3 was rebuilt from its commit (``make
release-1.3``) and checked with its own configuration, release 3.0 with
``signoff/cheju_mc_140.toml`` on this checkout's layout.

First routed trial
------------------

The trial is the floorplan chosen in ``runs/r41_compact_floorplan.rst``,
routed to the end without spares.

=======================  =======  =======  =======  =========
group, mW                release  release  trial    compact
                         1.3      3.0                final
=======================  =======  =======  =======  =========
SRAMs                    33.49    33.49    33.49    33.49
registers                19.33    19.43    19.58    19.50
clock gates              2.11     2.09     2.10     2.09
clock tree before gates  5.93     6.91     5.91     5.69
clock tree behind gates  2.97     2.94     3.11     2.85
hold buffers             0.63     0.67     0.69     0.44
other logic              5.76     6.36     6.19     6.45
total                    70.28    71.94    71.08    70.52
cells                    36.79    38.45    37.59    37.03
=======================  =======  =======  =======  =========

The SRAMs draw the same at any layout. Against release 3.0 at 7.142 ns the
trial saves 1.0 mW in the tree before the gates (573 cells against 765)
on the smaller die, and 0.17 mW of other logic sized for 7.142 ns. The
same floorplan with its 25 spare clusters drew 71.37 mW: its tree before
the gates took 652 cells and 6.21 mW, so the tree moves by about 0.3 mW
from one placement to the next, and 71.08 mW left no margin.

Savings
-------

The tree was the place to look. Its sinks lay on paths of 21 to 29 cells,
because ``-distance_between_buffers 150`` put a repeater every 150 um from
the clock pin to the far corners, and every shorter branch was then padded
to stay within the 0.25 ns of skew. At 300 um the paths have 14 to 19 cells
and the tree draws 0.77 mW less. Hold buffers were the other: the ECO stage
repaired hold up to 0.1 ns, the margin that placement's estimates need,
while it times on extracted parasitics. At 0.05 ns it adds 168 buffers
instead of 826, 0.2 mW less.

================================================== ========= ===========
layout (all with spares)                           power, mW note
================================================== ========= ===========
first floorplan, release 3.0's tree and ECO         71.37
``repair_timing -recover_power`` after the tree      71.37     no change
ECO hold margin 0.05 ns                              71.18
and the tree's buffers up to 300 um apart            70.52     released
buffers up to ``buf_8`` only, no inverters           72.42
skew limit 0.4 ns                                    73.51
inverters and ``buf_8`` only                         72.62
inverters only                                       n/a       tree fails
================================================== ========= ===========

The three trees with other cell lists or skew were all worse: without the
small inverters that the tree builder puts behind the clock gates, or with
more skew allowed, it built the tree of fewer, larger buffers (417 to 538
``buf_8`` against 163), whose internal power outweighs what fewer cells
save. With inverters alone it did not reach the root (``CTS-0900``). The
flow's own ``RECOVER_POWER`` stops at global routing (``tools/README.rst``),
and the recovery run after the tree's repair changed nothing measurable.

So the compact layout draws 70.52 mW, 37.03 mW of it in cells, 0.48 mW
under the goal. The tap offset's eight delay cells (0.04 mW) stay for the
SRAM read margin (``plan.rst``, Compact part).
