r07_hold_eco: hold margin into the SRAMs
========================================

In ``r05_signoff`` the worst hold path was the read address
``u_window_next.read_address[29]`` into
``u_window_next.u_bank_r1_w1.u_sram/B_ADDR[5]`` at the fast corner, with
0.030 ns of slack against the flow's ``HOLD_SLACK_MARGIN`` of 0.1 ns. The
path is one register, one buffer that setup repair put in
(``rebuffer6645``) and the SRAM pin, and the SRAM's hold time at the fast
corner is 0.314 ns with the read clock 55 ps later than the launch clock,
behind the bank's read clock gate.

The hold repair after the tree did reach the margin, on wires estimated
from placement (the tree stage's log):

::

    [INFO RSZ-0046] Found 337 endpoints with hold violations.
        final |       2 |     325 |            0 |    +0.3% |   0.100 |   0.000 | ...
    worst slack min 0.100

Routing then took most of it. The ECO stage, which times the extracted
wires, printed ``ECO before: setup 0.734 ns, hold 0.046 ns`` and then
``ECO: nothing to repair``, because it repaired only a negative slack. So
the margin that the flow asks for was not met at the sign-off's extracted
parasitics, and the cause was the ECO's threshold, not the repair itself.

``flow/eco.tcl`` now repairs whenever hold is below ``HOLD_SLACK_MARGIN``.
On the same routed database it inserted 911 hold buffers and resized 86
cells (0.5% of the cell area), routed 1,551 nets again with no marker left
and no antenna violation, and printed
``ECO after: setup 0.734 ns, hold 0.142 ns``. The ECO's own figure lies
5 to 16 ps above the sign-off's. The sign-off's timing checks on the new
layout (``--only slack,electrical,clocks,routing,antenna``) all passed:

=================================== ============ ============
figure, mode ``func``               before       after
=================================== ============ ============
setup WNS, slow                     +0.752 ns    +0.700 ns
hold WNS, slow                      +0.173 ns    +0.407 ns
hold WNS, typical                   +0.118 ns    +0.240 ns
hold WNS, fast                      +0.030 ns    +0.137 ns
=================================== ============ ============

The worst hold path at the fast corner is the same SRAM pin, now at
0.137 ns, so the margin holds at the sign-off's parasitics. The worst setup
path moved to the fill link's input ``fill_prev_valid`` into
``u_fill_prev.write_data[60]`` (+0.700 ns), whose input paths got some of
the new hold buffers. Mode ``shift`` has the same hold figures. The whole
sign-off of this layout is ``r08_signoff``.
