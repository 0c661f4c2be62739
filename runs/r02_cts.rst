r02_cts: clock tree, useful skew at the taps and repair at both corners
=======================================================================

The placed design had the main clock gate, the nine idle-control flops and the
settings core's ungated registers together near the middle of the die, about
820 um from the ``clk_core`` pin, and the three wake-up flops with them, 760 to
1,060 um from their valid pins. Before the tree ``flow/cts.tcl`` moves the main
gate next to the clock pin on the south edge and each wake-up flop next to its
valid pin, found by query as the ungated flops whose data come straight from an
input port. The tree is then built with leaves of at most 8 sinks and a skew
bound of 250 ps.

The first builds left the main gate 820 um from the pin again: the tree
builder moves clock gates toward their registers. A trial in a scratch session
showed the gate back at (1,040, 714) um right after the tree was built, and
held at (927, 26) um once it was marked fixed. The hook now fixes it after
legalizing, and the gate ends 30 um from the pin. That also shortened the
tree, since the root no longer runs to the middle and back.

=============================== ================ ================
``clk_core`` tree               gate moved back  gate held
=============================== ================ ================
sinks                           5,547            5,547
clock buffers                   1,448            1,388
leaf buffers                    926              924
depth                           22 to 28 cells   17 to 24 cells
latency, slow corner            2.55 to 2.71 ns  2.25 to 2.41 ns
skew of the tree                158 ps           163 ps
largest slew at a register      83 ps            85 ps
=============================== ================ ================

The tree builder balances the branches behind the gates against the ungated
ones, so the wake-up flops came out within 30 ps of the mean arrival and got
no delay cells. Each SRAM port clock's gate was placed 6 to 16 um from its
clock pin. Without a delay the tap registers were clocked 140 ps after their
SRAM's ``B_CLK``, and the read path had 1.14 ns of slack against 4.05 ns on
the hop from the taps to the filter.

``flow/clock_skew.tcl`` then puts a delay cell in front of each of the eight
tap gates. The first run used ``sg13g2_dlygate4sd2_1``, which clocked the taps
0.44 to 0.48 ns after their SRAM. The sign-off clocks check of ``r04_eco``
then read a port skew of 0.432 ns against 0.5 ns on
``u_window_next.tap_r1_w0[31]``, because five scan chains end on tap
registers, which makes those taps port registers. We now use
``sg13g2_dlygate4sd1_1``, which gives 0.33 to 0.39 ns.

The constraints are read again with the tree built, so the port budgets count
from the tree's mean arrival, and the timing is repaired at both corners with
a hold margin of 0.1 ns.

======================= ============= ==============
placement parasitics    after tree    after repair
======================= ============= ==============
setup WNS, slow         +0.561 ns     +0.638 ns
setup TNS               0             0
hold WNS, fast          -0.189 ns     +0.100 ns
======================= ============= ==============

The hold misses after the tree were all on SRAM address and data inputs
(``u_window_prev.u_bank_r1_w0.u_sram/B_ADDR[0]`` at -0.189 ns), as the plan
expects. The first column is from the first build, the second from the last.
The whole stage takes about 25 s.
