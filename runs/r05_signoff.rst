r05_signoff: the whole sign-off
===============================

The first whole sign-off ran on the layout with the port buffers, the shorter
tap delay and the upper SRAM banks 1.68 um above the row boundary. Every
check passed but two:

::

    FAIL  drc          3 of 4 items passed, 511 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell
            regions (different net) is 1.8 um' at (1562.99, 223.94) in cheju_mc,
            (372.18, 223.94) in cheju_mc
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cheju_mc

Both markers lay under the upper banks of the next-frame window, between
y = 223.41 um, the top of the n-well of the cells in the row below, and
y = 224.475 um, where the bank's own n-well begins, 0.225 um below the bank's
edge. That is 1.065 um of p-well against 1.8 um. Only this window showed it,
because there the row under the upper banks has its supply rail, and so its
n-well, on top. With the banks flush on the row the two wells had merged.
``flow/macros.tcl`` now lifts the upper banks by 2.52 um, six horizontal
tracks, which leaves 1.905 um of p-well and still gives the SRAM pins their
access. The ECO then found nothing to repair, and the second run, with
``--record``, passed, as did a plain ``make signoff`` after it, which held
the figures to ``runs/signoff.csv``.

We then found the main clock gate 820 um from its pin again (see
``r02_cts``) and fixed it in place before the tree. The layout was rebuilt
and the sign-off run once more with ``--record``, so ``runs/signoff.csv``
holds this last layout's figures:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS cheju_mc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ============ ============ ============
figure                   slow         typical      fast
======================== ============ ============ ============
setup WNS, func          +0.752 ns    +1.655 ns    +2.149 ns
hold WNS, func           +0.173 ns    +0.118 ns    +0.030 ns
port skew, ``clk_core``  0.348 ns     0.187 ns     0.102 ns
======================== ============ ============ ============

======================== ===========================================
figure                   value
======================== ===========================================
router markers           0
antenna violations       0
DRC markers              0 (main rules, extra rules left out)
LVS                      clean, SRAMs as the kit's black boxes
clock latency, slow      2.39 ns mean
clock slew, typical      53 ps
cell area                672,912 um2 (utilization 60.5%)
wire length              2,264 mm
IR drop                  0.8 mV (0.07%)
power, workload          92.4 mW
======================== ===========================================

The worst setup path at the slow corner runs inside the interpolator's
stepper (``leaf_row_step0[1]``), and the worst hold path is the read address
into ``u_window_next.u_bank_r1_w1.u_sram/B_ADDR[5]`` at the fast corner, with
30 ps left of the flow's 0.1 ns margin. The worst port register is the tap
register ``u_window_next.tap_r1_w0[31]``, which ends a scan chain and is
clocked 0.35 ns after the mean. The kit's
extra DRC rules and its density rules were not run. The IR figure feeds the
grid over all its TopMetal1 pins, which shows little. ``layout.png`` shows the
routed design with the grid hidden.
