r25_trial: release 1.3's RTL through the flow at 6.0 ns
=========================================================

Release 1.3's RTL went through the flow of commit ``648d4be`` unchanged but
for the clock: ``clk_core`` at 6.0 ns in ``design.json`` and the constraints
(8 threads, 80 s from synthesis to the ECO stage's GDS). First the locked
testbench ran at 6.0 ns on the RTL (``signoff run --only
lock,design,bench``): all 12 runs passed, the workload took 17,563 cycles
(1,865 pixels per kilocycle), as at 7.142 ns.

Synthesis estimated the clock missed by 0.04 ns (23,257 cells, 5,656
registers). The tree and its repair then closed every path on estimated
wires, and the whole sign-off of the routed layout passed every check but
``record``, whose figures are release 1.3's (``period_ns`` 6 against 7.142,
and the slacks with it):

::

    PASS  slack        39 of 39 items passed, 64 s
    PASS  clocks       16 of 16 items passed, 121 s
    PASS  power        4 of 4 items passed, 188 s
    PASS  goals        5 of 5 items passed, 0 s
            fail period_ns: 6, recorded as 7.142 (within 0.143)
    SIGNOFF FAIL cheju_mc (not signed off): 31 passed; failed: record

Setup was +0.105 ns at the slow corner, hold +0.087 ns at the fast one,
port skew 0.326 ns, workload power 84.40 mW (SRAMs 39.86 mW), IR drop
0.086%.

Paths by class
--------------

``make paths-place``, ``make paths-cts`` and ``make paths-final`` give the
worst path of each class: after detailed placement with ideal clocks, after
the tree and its repair, and on the sign-off's extraction of the routed
layout. Setup at the slow corner, hold at the fast one, in ns:

==================== ======== ======== ======== ========
class                setup,   setup,   setup,   hold,
                     placed   tree     routed   routed
==================== ======== ======== ======== ========
SRAM read            -0.073   +0.114   +0.124   +1.662
tap-to-filter hop    +2.966   +2.509   +2.407   +0.364
lane stepper         +0.205   +0.135   +0.104   +0.149
issue loop and stall +1.133   +0.665   +0.935   +0.150
gate enables         -0.288   +0.175   +0.132   +0.220
SRAM inputs          +3.554   +3.186   +3.029   +0.088
fill inputs          -0.552   +0.147   +0.083   +0.107
fill outputs         +0.936   +0.836   +0.818   +0.210
node inputs          +1.486   +0.949   +1.211   +0.160
node outputs         +0.780   +0.593   +1.088   +0.401
pixel inputs         +0.767   +0.589   +0.623   +0.167
pixel outputs        +0.984   +0.823   +1.110   +0.135
scan inputs          +1.838   +1.552   +1.244   +0.150
scan outputs         +1.445   +1.374   +1.430   +0.132
==================== ======== ======== ======== ========

The classes that bind:

* SRAM read. The taps were clocked 0.28 to 0.36 ns after their SRAM at the
  tree (one ``sg13g2_dlygate4sd1_1`` each), the most that the taps at chain
  ends allowed: chains 0, 1, 5, 6 and 7 started and ended on tap registers,
  which made them port registers. The floorplan check, given the new rule
  that no chain starts or ends on a tap, fails this placement on exactly
  those five chains.
* Gate enables and fill inputs. ``fill_next_valid`` reaches the enable of
  ``clockgate$_327`` through ``take``; before the tree's repair that path
  was -1.059 ns, the worst of the design. Sizing brought it to +0.175 ns at
  the tree and the class to +0.132 ns routed. The fill inputs' worst routed
  path runs from ``fill_prev_valid`` to ``u_fill_prev.height[7]``, through
  ``take`` and the frame-end choice.
* Lane stepper. ``value0[22]`` of ``g_stepper[2]`` from its own
  ``value0[2]``: the 23-bit sum and the choice behind it, 27 cells deep.

The own table read 0.022 ns below the sign-off on this layout (+0.083 ns
against +0.105 ns worst setup); the cause of the difference was not traced,
so the release figures are the sign-off's.

``layout.png`` shows the routed trial with the taps in red, the steppers in
blue and the fill units in yellow. The north and south SRAM rows and the
central spine are release 1.0's floorplan, kept since.

Not run here: the own checks and the hand-off, since the layout was not a
release candidate.
