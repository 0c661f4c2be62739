Cheju-MC specification
======================

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. For every
16x16 top quad it takes a 5x5 grid of node vectors from the motion estimator,
splits the quad into leaves of 16, 8 or 4 pixels where the motion is uneven,
forms a bilinear vector for each output pixel, and blends quarter-pel samples
fetched from two reference windows, one of the previous frame and one of the
next. It is one flat macro, ``cheju_mc``, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells. The full part (release 3.0)
has the specification's outline and signs off at 166.7 MHz and at 140 MHz.
The compact part (release 3.1) is the same function and pin order in a die
15% smaller, at 140 MHz only (Compact part).

Every number that the RTL, the reference model, the testbench and the layout
need is given here. What is seen at the ports and through the settings ring is
given in full in ``interface.rst``.

Data flow
---------

Everything runs on ``clk_core`` except the settings ring, which runs on
``clk_ring``.

============== ==============================================================
unit           function
============== ==============================================================
node FIFO      takes 7 beats per quad into ``NODE_FIFO_QUADS`` grids of flops
subdivider     decides the splits of the head grid and walks its leaves
leaf setup     multiplies the leaf corners by the phase factors, forms the
               start and step values of the stepper, one leaf ahead
interpolator   steps both pixels of a pair for both frames, rounds, clamps,
               forms the bank addresses and the conflict flag, issues
window fill    one per frame, writes its window from the fill link and keeps
               the strip scoreboard
window         one per frame, four bank wrappers, address and tap registers
sample filter  one per frame, quarter-pel bilinear, luma for both pixels and
               one Cb and Cr per pair
blend          mixes the two frames by the phase
pixel output   output FIFO with credits to the interpolator, pixel link
settings ring  shift and hold registers on ``clk_ring``, hand-over to the core
idle control   wake-up flops and the main clock gate
============== ==============================================================

Node vectors
------------

A node vector is two signed 8-bit components in quarter pixels,
``{y[7:0], x[7:0]}``. The 25 nodes of a quad lie on a 5x5 grid at 4-pixel
spacing. Node ``(i, j)`` (row ``i``, column ``j``, both 0 to 4) sits at pixel
``(4j, 4i)`` of the quad, so row 4 and column 4 lie on the next quad's first
row and column. Nodes travel in raster order, node ``5i + j`` being the
``n``-th, four per 64-bit beat, lane ``k`` in bits ``16k+15:16k``. A quad
takes 7 beats. Beat ``b`` carries nodes ``4b`` to ``4b+3``, and beat 6
carries node 24 in lane 0, with lanes 1 to 3 ignored.

Quads arrive in raster order over the frame: quad rows top to bottom, and in
each quad row the columns left to right. The frame is ``width`` quads wide
and ``height`` quads high (both 1 to 255, from the settings of that frame).
The block counts the quads itself, because the link carries no markers.

Subdivision
-----------

For a square of the grid with corner nodes ``a``, ``b``, ``c``, ``d``, the
spread of a component is ``max - min`` over the four corners (0 to 255). The
square splits when the spread of x or of y is greater than the threshold.

* Level 0: the quad, corners ``(0,0)``, ``(0,4)``, ``(4,0)``, ``(4,4)``,
  threshold ``threshold0``. If it does not split, the quad is one leaf of 16.
* Level 1: each 8x8 quarter, corners two nodes apart, threshold
  ``threshold1``. If it does not split, it is a leaf of 8, else four leaves
  of 4 with corners on adjacent nodes.

With a threshold of 255 a square never splits, and with 0 it splits on any
difference. Leaves are walked in Z order at both levels (top left, top right,
bottom left, bottom right), and inside a leaf the pairs go in raster order:
rows top to bottom, and in each row pixels ``(0,1)``, ``(2,3)`` and so on.
Every quad therefore gives 128 pairs, in this order.

Interpolated displacement
-------------------------

For a leaf of size ``S`` (16, 8 or 4) with corners ``c00`` (top left),
``c10`` (top right), ``c01`` (bottom left) and ``c11`` (bottom right), a pixel
at offset ``(u, v)`` inside the leaf (``u`` across, ``v`` down, 0 to ``S-1``)
has, per component, the exact sum

``A = k x ((S-u)(S-v) c00 + u(S-v) c10 + (S-u)v c01 + uv c11) x m``

with ``k = 256 / S^2`` (1, 4 or 16) and the frame factor ``m``:

* next frame: ``m = phase`` (0 to 63),
* previous frame: ``m = phase - 64`` (-64 to -1).

The displacement in quarter pixels is rounded once, by adding half and
flooring: ``d = floor((A + 8192) / 16384)``. ``A`` fits in 23 bits signed, and
``d`` lies in -127 to 128. So the next-frame sample lies at
``p + v x phase / 64`` and the previous-frame sample at
``p - v x (64 - phase) / 64``, as the requirements word it.

Example. A leaf of 16 with every corner at x = 5 and phase 32 gives, for the
next frame, ``A = 1 x 256 x 5 x 32 = 40960`` and ``d = floor(49152/16384) = 3``
(2.5 rounded up), and for the previous frame ``A = -40960`` and
``d = floor(-32768/16384) = -2`` (-2.5 rounded up).

Positions, clamp and taps
-------------------------

A pixel's frame position is ``X = 16 qc + lx + u`` and ``Y = 16 qr + ly + v``
for quad column ``qc``, quad row ``qr`` and leaf origin ``(lx, ly)`` in the
quad. In quarter pixels the sample lies at ``Px = 4X + dx`` and
``Py = 4Y + dy``. Each is clamped, per frame and per pixel:

* ``Px`` to ``[64 qc - 64, 64 qc + 119]``, that is columns ``16qc - 16`` to
  ``16qc + 29.75``,
* ``Py`` to ``[64 qr - 32, 64 qr + 91]``, that is rows ``16qr - 8`` to
  ``16qr + 22.75``.

The bounds keep every tap that a read fetches, luma and chroma, inside the
three live strips and inside the 32 window rows, so no read ever touches the
slot being filled.

After the clamp, ``Xi = Px >> 2``, ``fx = Px & 3``, ``Yi = Py >> 2`` and
``fy = Py & 3`` (arithmetic shift, that is floor). The luma sample is

``L = ((4-fx)(4-fy) Y[Yi][Xi] + fx(4-fy) Y[Yi][Xi+1] + (4-fx)fy Y[Yi+1][Xi]
+ fx fy Y[Yi+1][Xi+1] + 8) >> 4``

where ``Y[row][column]`` is the luma of the reference frame at that frame
position, as the window holds it.

Chroma is 4:2:2, one Cb and one Cr for each even column. A pair uses pixel 0's
clamped position for its chroma. The rounded luma displacement is halved and
floored onto the chroma grid: ``Pc = Px0 >> 1``, in quarter chroma samples, so
``Ci = Pc >> 2`` and ``fcx = Pc & 3``, with the rows and ``fy`` of pixel 0.
``Cb`` and ``Cr`` follow the luma formula with ``Ci``, ``fcx`` and chroma
sample ``Ci`` meaning the chroma of frame columns ``2Ci`` and ``2Ci+1``.

Example. Pixel 0 at ``X = 10`` with ``dx = 3``: ``Px0 = 43``, ``Pc = 21``,
``Ci = 5``, ``fcx = 1``, so chroma is read a quarter chroma sample right of
chroma sample 5 (1.5 rounded down to 1). With ``dx = -3``: ``Px0 = 37``,
``Pc = 18``, ``Ci = 4``, ``fcx = 2``. With Cb taps 0 and 160 and ``fy = 0``,
``fcx = 1`` gives ``(3x4x0 + 1x4x160 + 8) >> 4 = 40``.

Reference window and memories
-----------------------------

Each window holds 64 columns by 32 rows of 8-bit 4:2:2 pixels, two pixels per
32-bit word, ``{Cr, Y1, Cb, Y0}`` (``Y0`` in bits 7:0), so 32 words by 32
rows. Window column is frame column mod 64, and window word is window column
divided by two. For quad row ``qr`` window row ``r`` holds frame row
``16 qr - 8 + r``.

Bank ``(r, w)`` (row parity ``r``, word parity ``w``) holds the words of its
parities at address ``{row[4:1], word[4:1]}``. A read fetches a 2x2 block of
words, two adjacent words by two adjacent rows, which takes exactly one word
from every bank. All eight banks are ``RM_IHPSG13_2P_256x32_c2_bm_bist``:
port A writes (fill), port B reads (taps), BIST inputs inactive, ``A_DLY`` and
``B_DLY`` at 1, byte mask all ones. The SRAM has no collision handling, so a
read and a write must never meet on one address. The window's slot rule
guarantees it, and the bank wrapper asserts it.

Pair issue and conflicts
------------------------

The block of pixel 0 in a frame starts at word ``Ci`` (that is ``Px0 >> 3``)
and row ``Yi0``. It holds all of pixel 0's luma and the pair's chroma taps.
Pixel 1 fits that block when ``Yi1 = Yi0`` and ``2Ci <= Xi1 <= 2Ci + 2``
(frame columns, before any wrap). A pair is conflict-free when pixel 1 fits in
both frames. It then issues in one cycle. Otherwise it conflicts and takes two
cycles: the first reads pixel 0's block in both frames, the second reads the
block at word ``Xi1 >> 1`` and row ``Yi1`` in both frames. A conflict-free pair
never takes a second cycle. The conflict count is the number of conflicting
pairs.

The stepper's next pair depends on this decision, so the decision and the
update it gates are taken in one cycle. The pair register holds the bank
addresses and the conflict flag of the next pair, computed a cycle ahead, and
the interpolator issues only against credits for free output FIFO entries,
so pixel-link back-pressure never reaches the issue loop. After issue nothing
stalls.

Sample filter and blend
-----------------------

Each filter gives ``Y0``, ``Y1``, ``Cb`` and ``Cr`` of its frame by the
formulas above. The blend gives, per component,

``out = (phase x next + (64 - phase) x previous + 32) >> 6``

with the phase of the pair's own frame. The pixel word is
``pix_data = {Cr, Y1, Cb, Y0}`` and its position
``pix_pos = {quad_row[7:0], quad_column[7:0], row_in_quad[3:0],
pair_in_row[2:0]}``, where ``row_in_quad = ly + v`` and
``pair_in_row = (lx + u) / 2``. Pairs leave in issue order.

Window fill
-----------

Each fill link carries its frame's window contents in 16-column strips. For
every quad row ``qr`` of the frame it sends strips ``-1`` to ``width``
(the frame-store client supplies the padding outside the frame), each strip as
32 rows of 4 beats, top row first. Beat ``k`` of a row holds strip words
``2k`` (bits 31:0) and ``2k+1`` (bits 63:32). Strip ``s`` covers frame columns
``16s`` to ``16s+15`` and lands in slot ``s mod 4`` (strip ``-1`` in slot 3).

For quad column ``q`` the live strips are ``q-1``, ``q`` and ``q+1``. A slot is
released once the last read of the last quad that uses it has reached the
SRAM: after quad ``q`` of a row, strip ``q-1``, and after the row's last quad,
its three strips. The fill unit writes a strip only into a released slot, and a
quad issues only once its three strips are complete. At a quad-row change,
the new row's strip ``-1`` goes into slot 3, which the old row's last quad
still reads unless ``width`` is 2 mod 4. So strips ``-1``, 0 and 1 of the new
row load after that quad, 384 cycles at ``width = 120`` (256 when ``width``
mod 4 is 2). A fill unit starts a frame's strips only once that frame's
settings are latched, and counts strips and rows with that frame's width and
height.

Settings
--------

The ring is a 39-bit shift register. Its fields, their bit positions and
defaults are:

========== ======= ======= ===================================================
field      bits    default use
========== ======= ======= ===================================================
enable     0       0       frames start only while 1, and only with a
                           nonzero width and height
threshold0 8:1     16      level 0 split threshold, quarter pixels
threshold1 16:9    8       level 1 split threshold, quarter pixels
phase      22:17   32      weight of the next frame in the blend and its
                           share of the vector, in 64ths; the previous
                           frame takes 64 - phase of each
width      30:23   120     frame width in quads, 1 to 255; 0 stops frames
height     38:31   68      frame height in quads, 1 to 255; 0 stops frames
========== ======= ======= ===================================================

The host shifts 39 bits into ``ring_in``, bit 0 first, and pulses
``ring_update``. The update copies the shift register into the hold register.
A request and acknowledge hand-over then copies the hold register, through a
transfer register, into the core's pending copy.

A frame starts only while ``enable`` is 1 and ``width`` and ``height`` are
both nonzero. Settings with a zero width or height act as ``enable`` 0: the
pending copy's ``enable`` is taken as 0 when the hand-over carries a zero
width or height, so at the frame start ``node_ready`` stays low, no
``node_valid`` wakes the block for that frame, the fill links take nothing for
it, and the block goes to sleep as with ``enable`` 0. A frame under way ends
with its own settings, and a later hand-over of settings with a nonzero size
starts the next frame as before. Release 1.2 and earlier started such a
frame: with a zero width the fill units stopped after the first strip and
the block waited until a core reset, and with a zero height it ran a frame
of 256 quad rows.

A frame's start is decided on one pending copy and its settings are latched
from the pending copy, two edges apart. ``node_ready`` is a register, set at
an edge E0 from ``frame_start_allowed``, which reads the pending copy, and
the frame's first beat is taken at E1. The frame control latches the
settings at E2 from the copy that stands after E1. A copy that landed at E0
or E1 would give the frame settings that did not decide its start (the fault
of releases 1.3 to 2.1, in which a zero size could start a frame), so two
rules keep the copy still between E0 and E2:

* ``frame_start_allowed`` is low while a hand-over is pending, so no
  ``node_ready`` for a first beat is set on a copy about to change.
* The copy and the acknowledge land one cycle after the request leaves the
  synchronizer, from a third register stage (``request_landing``). A first
  beat allowed before the hand-over was pending is taken one edge after the
  request left the synchronizer at the latest, and its frame latches the
  copy at the next edge, which is the landing edge, so it still takes the
  old one.

The third stage sits on the synchronizer's clock and resets, so it runs
while the block sleeps and a reset of one domain alone neither starts nor
loses a hand-over. The copy's load and the acknowledge follow the one
landing condition, because a copy held while its acknowledge went back would
lose the update. ``handover_pending`` keeps the second stage for the frame
start, and the wake-up takes it or the landing, so the block wakes as early
as before.

The third stage costs one core cycle on every hand-over. A hold of the
landing only while a frame's first beat may be offered would have kept the
other hand-overs a cycle shorter, but it needs ``could_start``, which
arrives late in the cycle, at every bit of the copy.

Settings change only at frame starts. The pending copy becomes a frame's
settings when the first beat of that frame's quad 0 is taken, never in
mid-frame, even when the block drains between quads. The core keeps two
settings banks, and every quad carries a one-bit bank tag through the
subdivider, leaf setup, issue and blend, so that a leaf and its pairs use the
thresholds and phase of their own frame while the next frame starts.

Clocking
--------

========= ========== ============ ================== ============
clock     port       functional   uncertainty,       scan shift
                                  setup and hold
========= ========== ============ ================== ============
core      clk_core   6.0 ns       0.21 ns, 0.05 ns   40 ns
ring      clk_ring   40 ns, async 1.0 ns, 0.05 ns    40 ns
========= ========== ============ ================== ============

The layout is built for 6.0 ns and signed off again at the specification's
7.142 ns, the longest period allowed, with its own constraints
(``constraints/cheju_mc_140.sdc``), which change only the core period and
the bounds that follow it: the scan ports' half-period budget and the
one-period bounds of the resets and the hand-over. The two clocks are asynchronous in both modes and meet only
in the settings hand-over. Setup is met at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners, with 5% OCV derates.

The main clock gate sits next to the ``clk_core`` pin on the south edge. Only
the root segment, the wake-up flops and the hand-over's synchronizer on the
core side stay clocked while it is closed. The rest of the tree is below it,
the branches to the eight macros included, because at idle those branches
would outweigh the logic.

The wake-up flops sample ``node_valid`` and the fill valids, so timing treats
them as port registers, and they must keep to the port-skew bound given under
Port budgets. Each sits next to its pin on a short ungated branch, and that
branch is balanced to the gated tree's insertion delay. A wake-up flop at the
root would be clocked 1.5 to 2.5 ns early.

Each SRAM port clock has its own gate at the macro, enabled only in cycles
that read or write that bank. That is sixteen gates below the main one. The
tap registers are clocked a planned 0.45 ns after their SRAM's ``B_CLK``, and
the tap-to-filter hop gives that back (see SRAM read budget). Apart from
the taps, the tree is built for low skew.

Synthesis sees ideal clocks, so it times ``clk_core`` with 0.51 ns of setup
uncertainty in place of 0.21 ns. The extra 0.3 ns stands for the 5% late
derate on the tree's unshared branches (about 2 ns deep behind the main gate)
and the skew, and it makes synthesis build the steppers' 23-bit sums with
carry networks wide enough for the cycle.

``clk_ring`` clocks only the ring's shift and hold registers and the ring side
of the hand-over, next to the south pins. Every clock gate, inferred or
instantiated, takes ``scan_en`` as its test enable, so the whole tree runs in
scan shift. Chains 0 to 7 are on ``clk_core`` and chain 8 on ``clk_ring``, so
no chain crosses a clock. A chain's first and last registers sit on scan port
paths, which makes them port registers, so no chain starts or ends on a tap
register or a synchronizer stage.

Resets
------

Each domain has an asynchronous active-low reset, asserted at once and
released through a two-stage synchronizer. ``test_mode`` bypasses the
synchronizers. The transfer register, its request and the core's pending copy
with its acknowledge are reset only while both resets are asserted. So a reset
of one domain alone can neither start nor lose a hand-over.

A core reset alone empties the node FIFO, the leaf walk, the pipeline, the
output FIFO and both strip scoreboards, and restarts the quad count at quad 0
of a frame. The pending copy keeps the last settings handed over, and the
next frame latches it as usual. The estimator and the frame-store client
restart with ``rst_core_n`` at the first beat of a frame.

A ring reset alone returns the shift and hold registers to their defaults and
cancels an update that is still waiting for the hand-over. It changes nothing
in the core. ``ring_shift`` and ``ring_update`` are ignored at the first two
``clk_ring`` rising edges after ``rst_ring_n`` rises, and act from the third.

Idle and clock gating
---------------------

The main clock gate opens on any of:

* ``node_valid``, when a quad is under way, or at a frame start while the
  pending ``enable`` is 1,
* a hand-over request from the ring,
* a fill valid, while that fill unit could take a beat: its frame's settings
  are latched, the frame has strips left to fill, and the next strip's slot is
  released.

A frame-store client holds valid on its next beat while every slot is full,
and between frames, so a waiting fill valid alone never opens the gate.

The gate closes when none of the wake-up conditions holds and the node FIFO,
the leaf walk, the pipeline and the output FIFO are empty, ``pix_valid`` is
low and no hand-over is in progress. Before it closes the ready outputs go
low, so no beat is taken or repeated while the clock is stopped. The
wake-up latency is given in ``interface.rst`` (Idle). While the block sleeps
``node_ready``, ``fill_prev_ready`` and ``fill_next_ready`` are low.

Idle standard-cell power (enabled, no quad pending, fill valids still high)
must be at most 15% of the workload's.

Register clock gates
--------------------

From release 1.1 the registers that hold most of the time have their clocks
gated, below the main gate. On the sustained workload (test=workload) most of
the core's registers load in under 5% of the cycles: the node FIFO's grids,
the leaf setup, the subdivider, most of the interpolator and the pixel
output, the settings copies and the frame control. In release 1.0 each of
them was clocked every cycle and held its value through a multiplexer, and
the registers took 36.6 mW of the workload's 92.7 mW.

Synthesis turns the enable of every register that holds under one into a
clock gate in place of the hold multiplexer. The gate is ``sg13g2_slgcp_1``,
the kit's only gate with a test enable, and every gate takes ``scan_en`` as
its test enable, so that scan shift clocks every register. No RTL change is
needed: synthesis finds the enables in the RTL as written.

* At least 3 registers share a gate. A closed gate draws about 70% of the
  clock power of one idle register (the clock pin's internal energy in the
  typical Liberty: 0.015 pJ a cycle for ``sg13g2_slgcp_1``, 0.021 pJ for a
  scan flop ``sg13g2_sdfrbpq_1`` that holds its value), so two idle registers
  already pay for a gate; the third leaves room for the gate's area, its
  wire and the cycles in which it is open.
* At most 8 registers share a gate, the cells' fan-out limit, which binds the
  clock nets too. The gate drives its group through one leaf of the tree:
  the gate has a single drive strength, and its output slew at eight loads
  (about 0.2 ns at the slow corner) is above what the tree aims at.

That gave 654 gates on 5,073 register bits in release 1.1; 48 bits in sets
of fewer than 3 keep their multiplexers, as do the registers without an
enable (the synchronizers, the filter pipelines' always-loading stages).

A gate that is open in nearly every cycle saves little clock power and still
draws its own. ``scripts/gate_activity.py`` takes each gate's open fraction
from the activity of the sign-off power run and weighs what it saves (the
clock of its registers and of the tree behind it in the cycles it is closed)
plus the hold multiplexers it replaces against its own power. On release
1.1's workload 197 gates were open in at least 90% of the cycles, and 35 of
them, all open 97.5 to 98.2%, cost more than they saved. They sit in the
interpolator's issue and stepper registers, the filters' field and select
registers and one pixel-output register. From release 1.2 synthesis leaves
those 267 register bits ungated (``tools/ungated_registers.tcl``, generated
from release 1.1's run), which gives 619 gates on 4,806 bits. The gates on
the blend and filter data stay: their data move in most cycles, so the
multiplexers would cost more than the gates.

Synthesis gates a register only where it can time the register's
asynchronous clear. The clears pass the scan bypass multiplexer that
``test_mode`` selects, so synthesis reads the constraints in mode
``synthesis``, which times the resets and ``test_mode`` as inputs at the
start of their clock's cycle (the same one-period bound as the layout's
max-delay exception) and is otherwise the layout's mode.

Synthesis fills an enable's gates in bit order, and the bits of one word lie
apart in the placed datapath. After the first global placement the layout
therefore splits each enable's registers into compact groups by place, one
for each of its gates, and places each gate at the middle of its group; the
second global placement keeps the groups together. Each scan chain takes a
gate's registers one after another, so that shift paths stay inside one
branch of the tree.

The tree balances the gated branches against the free ones, with leaf
clusters of up to 100 um, about the span of a gate's registers once grouped.
Almost every gate drives its group through one leaf. The tree and the power
before and after, by group and by unit, are in ``runs/r11_gating.rst``.

Pipeline and output FIFO
------------------------

From issue to the pixel link a pair passes the issue register, the address
register at the banks, the SRAM read, the tap register, the filter input, two
filter stages, two blend stages and the output FIFO, about ten cycles. The
interpolator issues only when the output FIFO has a free entry counted with
all pairs in flight, so the FIFO needs at least the pipeline's depth plus two
entries to keep a conflict-free stream going. ``OUTPUT_FIFO_DEPTH`` is 16.

A credit is taken at issue and comes back when the pair leaves the FIFO. With
``pix_ready`` high and a pair issued every cycle, about ten credits sit in the
pipeline at any time, one is in the FIFO's output stage and one is on its way
back to the issue count, so the stream needs about 12. The 16 entries leave 4
spare for a pipeline that ends up a stage or two deeper, and hold 16 pairs
while ``pix_ready`` is low.

Throughput budget
-----------------

A conflict-free leaf issues a pair every cycle, so a quad takes at least 128
cycles. The workload sends 128 quads of a 120-quad-wide frame and must average
1.1 pixels per cycle: 32,768 pixels in at most 29,789 cycles from the first
node beat taken to the last pair leaving. The first three strips take 384
cycles, the quad-row change 384 and the pipeline about 12, which leaves about
226 cycles per quad against 128 when no pair conflicts.

Size
----

``NODE_FIFO_QUADS`` (1 to 4, planned 2) sets the node FIFO's depth in grids
and moves the size most. At 1 each quad waits about 7 cycles for its grid.

Floorplan
---------

Release 1.0 sized the core as below, and later releases keep its die, core
and pins, which the chip has placed: the gated netlist of release 1.1 fills
51.3% of the same core at the floorplan, and the flow places each signal pin
where release 1.0's final layout has it.

The core is sized from the cell and SRAM areas at a starting utilization of
54% and an aspect ratio of 3:2, long edge north. The cell area will come from
synthesis, so we size the first outline with the planned 500,000 um2, and the
flow derives the outline again from the synthesized area with the same
utilization and aspect ratio.

=============================== ==============
item                            area, um2
=============================== ==============
one SRAM, 702.83 x 136.97 um    96,267
eight SRAMs                     770,133
standard cells, planned         500,000
cells and SRAMs                 1,270,133
core at 54%                     2,352,098
=============================== ==============

At 3:2 the core is sqrt(1.5 x 2,352,098) = 1,878 um wide and 1,252 um high,
so about 1,880 by 1,250 um, or 2.35 mm2.

On the synthesized area of 1,293,439 um2 the flow derives a core of 1,895.0
by 1,258.7 um in a die of 1,935.6 by 1,303.8 um, with 20 um around the core
for the supply ring. There the channels come to 65.9 um, because the upper
bank of each pair sits 2.52 um above a row edge so that no rail runs on its
blockage, the spine to 489 um and the logic band to 581 um.

The previous-frame window lies along the north edge and the next-frame window
along the south edge. Each window is two pairs of banks, word parity 0 in the
west and word parity 1 in the east. In a pair, the row parity 0 bank is placed
R0 above and the row parity 1 bank MX below. The SRAM has every signal pin on
its lower long edge, so the two banks of a pair face each other across a shared
channel of about 60 um, which holds their address and tap registers. Halos are
about 20 um elsewhere. No bank is rotated by 90 degrees. The flow places the
banks by querying masters and instance names.

========== ========= ======= ====== ===========
window     bank      band    column orientation
========== ========= ======= ====== ===========
previous   r0, w0    north   west   R0
previous   r1, w0    north   west   MX
previous   r0, w1    north   east   R0
previous   r1, w1    north   east   MX
next       r0, w0    south   west   R0
next       r1, w0    south   west   MX
next       r0, w1    south   east   R0
next       r1, w1    south   east   MX
========== ========= ======= ====== ===========

A pair with its channel is 2 x 136.97 + 60 = 334 um high, about 374 um with
its halos, and the two pairs of a window take 2 x 702.83 = 1,406 um of the
width. That leaves a spine of about 390 um between the west and east pairs of
each window, and a logic band of about 500 um (1,250 - 2 x 374) across the
middle of the die.

============== =============================================================
region         contents
============== =============================================================
north spine    previous-frame fill unit and sample filter, between the
               channels, so the tap data runs along the channels to it
logic band     from west to east: node FIFO by the node pins, subdivider,
               leaf setup, interpolator and issue, blend, pixel output by
               the pixel pins
south spine    next-frame fill unit and sample filter, settings ring, idle
               control, main clock gate by the ``clk_core`` pin
============== =============================================================

The accumulators, the pair register and the issue register sit together in
the middle of the logic band. So the one-cycle issue loop stays inside the
band and never crosses the macro field.

====== ============================================================ =====
edge   ports                                                        pins
====== ============================================================ =====
north  ``fill_prev_*``, ``fill_next_*``                             132
west   ``node_*``                                                   66
east   ``pix_*``                                                    57
south  ``ring_*``, clocks, resets, ``scan_en``, ``test_mode``,      28
       ``scan_in``, ``scan_out``
====== ============================================================ =====

Signals route on Metal1 to Metal5.

Power grid
----------

=========== =========== ====================================================
layer       direction   use
=========== =========== ====================================================
Metal1      horizontal  rails along the standard-cell rows
Metal5      horizontal  straps, which also cross the SRAMs' Metal4 supply pins
TopMetal1   vertical    straps, which carry the block's supply pins
TopMetal2               left to the chip
=========== =========== ====================================================

The SRAMs' supply pins are vertical Metal4 bars at the east end of each bank,
and the Metal5 straps over a bank connect to them where they cross. ``VSS!``
runs the full height of the bank, while ``VDD!`` covers only the 47 um next to
the pin edge and ``VDDARRAY!`` the rest, so the straps over a bank are placed
to cross both. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins
``VSS``. The Metal1 rails reach the TopMetal1 straps through via stacks where
they cross. Metal2 to Metal4 carry no grid and stay free for signals.

The chip feeds the block from TopMetal2 straps across the TopMetal1 pins, six
of each net 10 um wide at a 200 um pitch (``integration.rst``). The 3% limit
on each rail, 36 mV at 1.2 V, covers the block and the chip together. At the
166.7 MHz workload's 71 mA the block's own drop from the strap crossings is
0.125% and the drop along the straps about 0.35%, so the chip keeps about
2.5%.

Current density
---------------

The kit's technology LEF gives an average DC current figure for every
routing and cut layer. The process specification (SG13G2 Process
Specification, section 2.15, Maximum Current Densities, and its attachment
A.v) gives the same figures as estimated to reach less than 0.01% failures
in 11 years of operation at 105 C, and adds a current for narrow lines.

=========== =============== ========================================== ================
layer       LEF figure      specification, by width                    125 C estimate
=========== =============== ========================================== ================
Metal1      1 mA/um         0.36 mA at 0.16 to 0.36 um, 1 mA/um above  0.50 mA/um
Metal2-5    2 mA/um         0.6 mA at 0.2 to 0.3 um, 2 mA/um above     1.0 mA/um
TopMetal1   15 mA/um        15 mA/um                                   7.5 mA/um
TopMetal2   16 mA/um        16 mA/um                                   8.0 mA/um
Via1-4      0.4 mA per cut  0.4 mA per via                             0.2 mA per cut
TopVia1     1.4 mA per cut  1.4 mA per via                             0.7 mA per cut
TopVia2     10 mA per cut   10 mA per via                              5 mA per cut
Contact     none            0.3 mA per contact, inside the cells       0.15 mA
=========== =============== ========================================== ================

We hold every wire to the LEF's figure times its width, which for a line
narrower than 0.36 um (Metal1) or 0.3 um (Metal2 to Metal5) is below the
specification's narrow-line current, and every via array to the figure times
its cuts. The specification gives no figure at 125 C, the slow corner's
temperature, so the checks also report each ratio against an estimate: the
kit's figure derated by Black's law for the same lifetime, with an activation
energy of 0.9 eV and a current exponent of 2, which halves it (0.50). That
estimate is ours and is not judged. The kit's note on EM simulation concerns
field solvers and gives no wire limit, and the kit gives no RMS or peak
figure, so self-heating is not checked.

The supply current is the workload's at each part's clock and at the corner
that draws the most, the fast one at 1.32 V: the full part at 6.0 ns
(``signoff/cheju_mc_em.toml``, 108.4 mW), the compact part at 7.142 ns
(``signoff/cheju_mc_compact_em.toml``, 89.2 mW). Each configuration includes
its part's sign-off configuration and sets only the power corner; ``make
check-em`` runs its power and drop steps with an output folder of their own.
The drop step writes the current of every segment of ``VDD`` and ``VSS``
between the grid's nodes, the SRAMs' pins and the block's pins included, and
``scripts/check_em.py`` finds the shape or via array under each segment in
the final DEF, the cells' and SRAMs' pins from their LEFs. A segment takes
the width of the widest shape that holds it whole, or of the narrowest shape
on the chain of abutting shapes that covers it. A via array takes the
current of every segment that the drop step joins to it, each given to the
nearest array, since the step joins a via to nodes up to a few um off its
cuts. The short slanted segments by which the step joins a cell's or an
SRAM's pin to the grid are no drawn wire and take the narrow side of the
widest shape under either end. The check fails on a segment or array over
its figure, a layer without a figure, a segment on no shape, an array with
no current, feed currents that do not add up to the block's current within
2%, an unread line and a missing or empty file. It also sets each SRAM's
current from its workload power beside the expected 4.6 mA at 6.0 ns and
3.9 mA at 7.142 ns, and fails on one more than 25% away, which would mean a
wrong clock or corner.

The grid passes with a wide margin (``runs/r46_current_density.rst``). The
worst ratio is 0.23 on Metal1, where a cell's pin joins the rail, and the
straps, rings, SRAM pins and via arrays stay under 0.04. The reason is the
grid's density. A Metal1 rail meets a via stack of its net every 75.6 um,
so no cell is more than 37.8 um from one, and an SRAM's 5 mA spreads over
the 280 Via4 arrays of each net on its pins.

The signal nets get an average-current screen (``make check-signal-em``):
every clock net, the SRAM port clocks and the gated clocks included, the 50
signal nets with the most capacitance, and the nets of ``scan_en`` and
``test_mode`` at the shift clock. A net's current is C V f at one charge a
cycle, the bound for a net clocked at f, with C from the maximum-RC
extraction and the fast Liberty's pins and V = 1.32 V, and we take all of it
through every segment and via of the net. The workload's own toggle rate is
reported beside it. Every other switching net has less capacitance than the
50th, so it lies under the bound that the check prints for the layer's
narrowest wire. The worst ratio is 0.18 on the full part and 0.15 on the
compact part, on single-cut vias of heavy data nets; the worst clock net is
at 0.07.

Metal density
-------------

The block is delivered without fill, and the kit's density rules run
through the sign-off command as recorded analyses (``make density``, ``make
density-filled``), not in ``make signoff``, since on the unfilled GDS the
minimum rules fail until the chip fills. The run on a filled copy has its
own configuration, because an including configuration cannot give
``files.gds`` a second value. ``scripts/fill_copy.py`` makes the copy with
the kit's filler, which fills only inside a seal ring and fills TopMetal1
and TopMetal2 together: it draws a temporary ring on layer 39/0 3 um inside
the die, keeps fill 5 um off each SRAM with the kit's no-fill layers, and
afterwards removes the ring, the no-fill shapes and every TopMetal2 fill
shape, since TopMetal2 is the chip's. The step fails if a planned layer gets
no fill. The results and their causes are in ``runs/r47_density.rst`` and
``integration.rst`` (Fill and density).

The kit's filler places fixed grids of squares and leaves the logic area
under the minimums on Metal2 to TopMetal1 (r47). A second filled copy
(``make fill-copy-flow``, ``make density-filled-flow``) shows what a finer
fill reaches: ``flow/density_fill.tcl`` runs the flow's density fill on the
final layout under the part's rules file, and ``scripts/fill_flow.py`` puts
its shapes in place of the kit filler's metal fill in the kit-filled copy,
keeping the kit filler's Activ and GatPoly fill, leaving out every shape
within 5 um of an SRAM or 3 um of the die's edge, and failing if a planned
layer gets no fill or a line of the list is unread. The platform's rules
(``fill.json``: one shape of 2 by 5 um, 1.2 um apart) reach only 23 to 30% on
Metal2 to Metal5 by the fill step's own count, so the project's rules add
smaller shapes within the kit's fill rules: 1 to 5 um wide on Metal1 to
Metal5, 0.45 um apart against the kit's 0.42 um minimum, and 5 and 10 um
squares 3 um apart on TopMetal1. They keep the platform's distances to the
block's own shapes, 1.0 um on Metal1 to Metal5 and 4.9 um on TopMetal1, on
the full part (``flow/density_fill.json``), whose setup slack at 6.0 ns is
0.064 ns. The compact part's denser logic leaves less room, and at 1.0 um
its Metal2, Metal3 and Metal5 stayed under 35% (r49), so its rules
(``flow/density_fill_compact.json``) keep 0.6 um on Metal2 to Metal5, still
above the kit's 0.42 um; the compact part has 0.79 ns of setup slack. The
fill's coupling to the block's wires is not in the sign-off's extraction. No
rules file fills TopMetal2.

Spare cells
-----------

The chip team makes later fixes in metal only, so the block carries spare
cells that a fix can wire in without new base layers. They stand in 31
clusters over the standard-cell area, and every cell of the design has a
cluster within 280 um (x + y).

The reach follows from the wire. A fix runs from the net it changes to the
spare and back, so each leg adds the reach in Metal2 to Metal5, about
48 fF and 0.58 kOhm at 280 um with the platform's wire figures (0.173 fF/um,
2.07 Ohm/um). At the slow corner the slowest spare, ``sg13g2_o21ai_1``,
takes 0.56 ns longer to drive such a leg than a local load, and a
``sg13g2_buf_2`` driving the leg to the spare adds 0.13 ns. Together that is
0.69 ns, about a ninth of the 6.0 ns period. That is more than the worst
setup slack at 6.0 ns (0.06 ns at the slow corner in release 3.0), so a
fix on one of its tightest paths (the SRAM read, the steppers' sums, the fill
inputs) needs a spare nearer than the reach, or the buffer. A longer leg can
be driven from the cluster's ``sg13g2_buf_4``, which loses only 0.08 ns to
280 um.

``scripts/spare_sites.py`` chooses the cluster sites from a routed layout
of the same release, here the 166.7 MHz layout before its spares were sited
again (commit ``d80fb18``). It covers the free rows (everything outside the SRAMs and their
halos) within 260 um, 20 um inside the reach for the cluster's own rows, and
takes each time the site that serves the most placed cells not yet served,
so the clusters follow the data flow where the logic is dense. The sites go
into ``flow/spare_sites.tcl``. Each cluster holds the cells below in two
rows beside its site, placed and fixed before global placement:

==================== ===== =================================================================
cell                 count reason
==================== ===== =================================================================
``sg13g2_nand2_1``   2     the commonest repair: add a term, gate an enable, invert by tying
``sg13g2_nor2_1``    2     the dual of the NAND, for active-low terms and clears
``sg13g2_inv_1``     1     polarity fixes on light loads
``sg13g2_inv_4``     1     polarity fixes on a long net or a large fan-out
``sg13g2_buf_1``     1     hold delay, and isolating a tapped net
``sg13g2_buf_4``     1     driving a long leg or a large fan-out
``sg13g2_a21oi_1``   1     and-or term, such as an added enable on a load condition
``sg13g2_o21ai_1``   1     or-and term; the kit has no non-inverting or-and cell
``sg13g2_mux2_1``    1     selecting between two sources, as the datapath's hold paths do
``sg13g2_xor2_1``    1     parity, compare and conditional inversion
``sg13g2_sdfrbpq_1`` 1     the design's scan flop with reset, for a state or pipeline bit
``sg13g2_slgcp_1``   1     the design's clock gate, for a new or split enable
``sg13g2_tielo``     4     holding the inputs, at most eight each
==================== ===== =================================================================

That is 14 spares and 4 ties a cluster, 558 cells in 31 clusters, 1.7% of
the design's 33,000 cells (release 1.2 had 540 in 30). The count follows
from the reach and the mix: 31 is the fewest clusters that the site search
needed for this placement to bring every place in the rows within reach, and one cluster holds what a typical fix of this design
takes at most, a few gates, a buffer, a flop and a clock gate. A reach of
250 um would have taken 37 clusters, 2.0% of the cells, on release 1.1's placement. Every spare input sits on a tie net of its cluster
(the flop's clock, reset, data, scan data and scan enable and the gate's
clock, enable and test enable included), so nothing floats, the flop is held
in reset with its clock low, and a fix only lifts the inputs it needs from
their tie. Every output is open. The spares and their tie nets are marked
untouchable, and the spares are fixed, so no repair, resize or ECO stage of
the flow moves or changes them. The spare flops are on no scan chain; they
hold no function. All spares share the prefix ``spare_``, as
``spare_c07_nand2_0`` (cluster 7, first NAND) and ``spare_c07_tie_2_lo``
(the net of its third tie). The hand-off table ``cheju_mc_spares.txt`` gives
each spare's cell, place and tie nets.

Decoupling capacitance
----------------------

The rows carry the kit's decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed in the row gaps after global routing and before
detailed routing, so the router sees them. Gaps beside the clock tree's cells
and the clock gates, which switch every cycle, are filled first, then the
rows within 20 um of an SRAM's pin edge, then every other gap in a
global-route cell whose Metal2 demand leaves room below the router's
reserve. The fill cells take what is left after routing. The kit's Liberty
gives the cells' area and leakage but no capacitance, so we took it from a
simulation of their transistor netlists at the typical corner
(``scripts/decap_capacitance.py``): 17.9 fF for ``sg13g2_decap_4`` and
35.5 fF for ``sg13g2_decap_8``, about 2.5 to 2.8 fF/um2.

At 140 MHz the standard cells' workload power (about 37 mW) is a charge of
about 220 pC a cycle, or 180 pF switched at 1.2 V. At 166.7 MHz the charge a
cycle is about the same, since the energy per workload is. The block's decaps hold
about 2.1 nF, eleven times that, so a whole cycle's charge drawn from them
alone would lower the supply by about 0.1 V. This is an estimate from the
charge per cycle; the supply's dynamic drop was not simulated. Their leakage, about 46 uW at the typical corner, is under 0.1% of
the workload power. The figures by region are in ``runs/r15_spares.rst``.

Metal-only fixes
----------------

Two releases changed the function in metal only on the spare cells, each
rebuilt from its commit. Release 1.3 brought the rule on zero sizes
(Settings) into release 1.2's layout with 18 spares of clusters 24 and 29
(``make release-1.3``). Release 2.2 brought the frame-start rule (Settings)
into release 2.0's layout with seven spares, the third stage of the request
on the flop of cluster 12 among them, and changed six masks, Via1 to Metal4
(``make release-2.2``, ``runs/r35_metal.rst``). A net with Metal5 in it had
to keep its pins there, which ruled out the hold on ``could_start``. Each
new layout lays out the RTL with the fix in it, so every spare is free
again.

SRAM read budget
----------------

The read from a bank to its tap register is the tightest path of the block.
At 6.0 ns it does not close with the taps clocked with their SRAM.

===================================== ========
slow corner                           ns
===================================== ========
``clk_core`` period                   6.0
``B_CLK`` to ``B_DOUT``               5.4
the same with the 5% late derate      5.7
setup uncertainty                     0.21
tap register setup, scan flop         0.38
left for wire and clock skew          -0.29
planned tap offset after ``B_CLK``    0.45
left after the offset                 0.16
===================================== ========

So each tap register is placed within about 50 um of its ``B_DOUT`` pin, has
nothing in front of its D input, and is clocked 0.45 ns after its SRAM, with
0.15 ns either way allowed. At the low end of that window only 0.01 ns would
be left for wire and skew, so the plan is the least that a bank should get,
and the built offsets came out 0.50 to 0.56 ns. The offset is built after the tree. Each bank's
tap gate is clocked through one buffer or delay cell that hangs from the
same leaf net as the bank's read gate, and the cell is the one of
``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1``
whose offset comes nearest the plan. Where that leaf already drives eight
pins, the fan-out limit, the cell hangs from the nearest net above it with
room and the same polarity (one bank in release 2.0). Sharing the leaf
matters. Fed from
leaves up to 0.5 ns apart, the offsets spread with the tree, and the late and
early derates on about 1.7 ns of unshared clock path took 0.09 ns of them.
Behind the shared leaf only the read gate, the buffer, the tap gate and its
two levels of inverters differ, about 0.7 ns, whose derates cost about
0.035 ns.

Every bank has the same plan at the slow corner:

=================================== ==================================
clock pin                           planned latency
=================================== ==================================
``B_CLK``, behind the read gate     the tree's insertion (about 2.4 ns),
                                    within 0.5 ns of the mean
tap registers                       ``B_CLK`` + 0.45 ns, +/- 0.15 ns
filter registers                    the tree's insertion
=================================== ==================================

The tap-to-filter hop launches 0.45 ns late and is captured at about the
mean. Of its 6.0 ns cycle it keeps 6.0 - 0.45 - 0.21 - 0.38 (setup) - 0.45
(clock to output) = 4.5 ns for the filter's select logic and the wire along
the channel to the spine. Hold is checked at the fast corner on the same
paths. There the offset shrinks to about 0.2 ns, and ``B_CLK`` to ``B_DOUT``
takes over 1.5 ns, so the read keeps more than 1 ns of hold. The hop gains
the offset on hold, since it launches late.

No scan chain starts or ends on a tap register. A chain's end register is a
port register, which must stay within 0.5 ns of the mean arrival, so a tap
there would bound the offset to what the sign-off's port-skew bound leaves.
The SRAMs are not clocked early instead, because ``B_MEN`` needs 0.3 to
1.0 ns of setup.

SRAM inputs need about 1 ns of hold at the slow corner and 0.4 ns at the fast
one. Hold buffers therefore go on the bank side of the address register, where
the path into the SRAM has room for them.

Port budgets
------------

Every port is registered next to its pin. The budgets count from the mean
clock arrival at the port registers, the minimum delays are 0, and each port
register is clocked within 500 ps of that mean.

============== =============== ====== =========== ========= =============
interface      ports           edge   delay in    left of   after 0.21 ns
                                      and out     6.0 ns    uncertainty
============== =============== ====== =========== ========= =============
node vectors   ``node_*``      west   2.9 ns      3.1 ns    2.89 ns
previous fill  ``fill_prev_*`` north  3.9 ns      2.1 ns    1.89 ns
next fill      ``fill_next_*`` north  3.9 ns      2.1 ns    1.89 ns
pixel output   ``pix_*``       east   3.2 ns      2.8 ns    2.59 ns
============== =============== ====== =========== ========= =============

What is left covers the input buffer, wire and setup of an input register, or
the clock-to-output, wire and output buffer of an output register, together
with that register's clock offset from the mean. The budgets are in ns and
stay as they were at 7.142 ns, so the faster grade takes all of the 1.142 ns
from what is left inside. The fill links, the tightest, keep about 1.4 ns
after a 0.5 ns offset. In operation the scan ports are held to half a core
period, 3.0 ns.

A fill valid also reaches the enables of the clock gates of the registers
that its fill unit loads on a taken beat (write data, write address and the
beat, row, strip and quad-row counters), through ``take``, the valid and the
ready. A gate's clock pin is above its registers' small tree, so it arrives
about 0.5 ns before the mean that the input delay counts from, and the
gate's enable latch must settle about 0.2 ns before that. Of the fill link's
1.89 ns that leaves about 1.2 ns for the input buffer, the wire from the
north pins and the ``take`` logic. The layout closes it by sizing that path, and the class
is reported on its own (``make paths-cts``, ``make paths-final``). Should it
fall short, the write data and address can load on every cycle, since the
SRAM write enable qualifies the write, and the counters can keep their hold
multiplexers, with no change of cycle. The ring ports have 16 ns
in and out of the 40 ns ``clk_ring`` period, which leaves 23 ns after the
1.0 ns uncertainty. In scan shift every port has 16 ns of 40 ns.

The next-frame fill unit sits on the south spine, about 1,050 um from the
north pins. ``fill_next`` crosses the die from its north pins in two pipeline
stages, so no stage carries the whole distance in one cycle. The write data
registers of both fill units, the first stage, are held in a placement
region 150 um deep under the span of the fill pins, and the hop from them to
the SRAMs, which has most of a cycle, carries the distance. Left to itself,
placement drew the next-frame registers toward their SRAMs, about 1,100 um
from their pins, where the input wire missed the budget.

Antenna diodes and ECO extraction
---------------------------------

Every input port has an antenna diode (``sg13g2_antennanp``) beside the
first cell that it drives, its input buffer or, for the clocks, the tree's
root buffer. The diodes are placed after the tree's timing repair and fixed
before global routing (``flow/input_diodes.tcl``), and joined to the
supplies with the other cells. The block's own antenna repair places a
diode only where its wires break the ratio, which left 196 of 214 inputs of
release 2.0 without one and the block's wires up to 198.8 of the limit of
200. A chip route of a few microns on the pin's layer then broke the rule,
as five nets did in the routed test die (``runs/r30_abstract_chip.rst``).
With a diode at every input the abstract gives each input a diode area, and
the chip's wire to it is free. A diode adds about 1 fF to the input, which
no port budget notices.

The ECO stage repairs on its own extraction, which read release 2.0's wires
up to 0.200 ns faster than the sign-off on the endpoints within 1 ns of the
worst (``runs/r31_eco_rc.rst``). Three settings close the gap. Every cut
layer is set back to the technology LEF's resistance before extraction,
because the platform's estimate leaves a tenth of it in the database. The
SPEF is read back once per corner with its capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one, as the sign-off scales it. The
constraints are read again on the extracted wires, so that the port delays
count from the port register nearest the routed tree's mean arrival, as in
the sign-off. Setup is then repaired with a margin of 0.06 ns
(``ECO_SETUP_MARGIN``). Release 2.0's endpoints left a difference of 0.034
ns after these settings, and release 4.1's full part 0.054 ns, on a scan hop
whose long wire the two extractions split differently into ground and
coupling capacitance. ``make eco-correlation`` compares the ECO stage's
extraction with the sign-off's on each new layout and fails beyond that
margin.

Compact part
------------

The compact part (release 3.1) is the same RTL, bench and function in a
smaller die, laid out and signed off at 7.142 ns only. Release 3.0 keeps the
specification's outline at a 54% start and signs off at both clocks. The
compact part's outline is set by its own area goal instead, a die of at most
2,145,000 um2, 85% of release 3.0's 2,523,697 um2. Its flow settings are
``flow/config_compact.mk``, which takes release 3.0's and changes the items
below, and every make target runs on it with ``PART=compact``.

=============================== ===================== =====================
item                            release 3.0           compact part
=============================== ===================== =====================
die, um                         1,935.6 x 1,303.8     1,794.24 x 1,194.48
die area, um2                   2,523,697             2,143,184
core, um                        1,895.0 x 1,258.7     1,753.92 x 1,149.12
core, sites x rows              3,948 x 333           3,654 x 304
spine between SRAM columns, um  489                   348
channel between a pair, um      66 (60 set)           104 (100 set)
logic band between windows, um  581                   393
utilization at the floorplan    51.6%                 60.9%
=============================== ===================== =====================

The die is the largest 3:2 rectangle on the row and site grid that keeps the
20 um supply margin and stays under the goal: 304 rows of 3.78 um and 3,654
sites of 0.48 um give a core of 1,753.92 by 1,149.12 um and a die of
1,794.24 by 1,194.48 um. The two SRAM columns take 2 x 702.83 um, which
leaves a spine of 348 um, 308 um between the halos.

The topology is release 3.0's: previous window north, next window south,
word parity 0 west and 1 east, each pair facing its channel of address and
tap registers, no SRAM rotated, and the issue loop inside the logic band.
What changes is the channel. In the first trial with release 3.0's 60 um
channels, the filters filled the narrower spine and spilled into the east
channels' mouths, where the tap data of both SRAMs of a pair also run
toward the spine. Global routing ended 1,221 tracks over its adjusted
capacity on 680 edges, nearly all horizontal and all at the four channel
mouths. At the worst column the channel offered 185 horizontal tracks in
72 um (2.57 per um on Metal3 and Metal5 after the router's reserve) and the
wires wanted 262, so the channel needs about 262 / 2.57 = 102 um. We set
100 um. A wider channel alone drew the node FIFO's registers into the west
channels, and their wires then crossed the SRAMs, which leave no vertical
tracks, along the die's west edge. So the middle 70 um of each channel is a
soft placement blockage, a lane that placement leaves to the router, and
15 um (four rows) stay open next to each pin edge: the first row holds the
32 tap registers of the SRAM in front of their read pins, and the other
three the address registers and their hold buffers. The halos stay at
20 um. The band loses the 80 um that the channels gain and keeps 393 um
between the windows, enough for the node FIFO, the subdivider, leaf setup,
the interpolator, blend and pixel output, and no trial showed congestion in
it. ``runs/r41_compact_floorplan.rst`` has the five trials at global route.

The pins keep release 3.0's edges and their order along each edge.
``scripts/compact_pins.py`` reads release 3.0's final DEF, maps the north
and south pins from the full spine (743 to 1,192 um) into the compact spine
(743 to 1,051 um), and the west and east pins from the full band into the
compact band (420 to 774 um), each by a linear map, and pushes them apart to
the pin pitch on their track grid (0.96 um on Metal2, 0.84 um on Metal3).
The 132 north pins then take 307 um of the spine and never lie over an SRAM
column. The fill registers' region under the fill pins follows the pins.

The grid is the plan's, with the same straps in the smaller core, and the
chip's strap plan shrinks to six straps of each net at a 190 um pitch
(``integration.rst``). The spare sites come from the compact part's routed
trial by ``scripts/spare_sites.py``, 25 clusters with every place in the
rows within 260 um (x + y). The clock tree keeps the main gate at the
``clk_core`` pin, a gate at each SRAM port and the 0.45 ns tap offset,
because at 7.142 ns the read leaves only about 0.85 ns for the wire and the
skew without it, and the eight delay cells draw 0.04 mW. The tree places
its buffers up to 300 um apart instead of 150 um, which took it from 21 to
29 levels down to 14 to 19 and saved 0.8 mW of the tree's power. The ECO
stage keeps a hold margin of 0.05 ns instead of 0.1 ns, since it times hold
on extracted parasitics.

The power goal is 71.0 mW. The SRAMs take 33.49 mW at 7.142 ns whatever
the layout, which leaves 37.5 mW for the cells, against 36.79 mW in release
1.3 and 38.45 mW in release 3.0 at the same clock. The first routed trial
drew 37.59 mW of cells (37.88 mW with its spares), and the two settings
above bring the compact layout to 37.03 mW (``runs/r42_compact_power.rst``).

The floorplan check and the utilization check read each part's bands from
its flow settings: 58 to 64% at the floorplan and 58 to 75% at the end for
the compact part.

Memory self-test
----------------

From release 4.0 the block tests its eight SRAMs at the functional clock
through the macros' own BIST inputs. The pins, protocol and results are in
``interface.rst``. The engine is one sequencer on the core clock in the
south spine, beside the ring logic and the main clock gate, and one collar
in each of the four channels, serving the pair of SRAMs that faces it.

We chose March C- with six data backgrounds. It takes ten accesses per
address and finds stuck-at, transition and address-decoder faults, and
coupling faults between words. The backgrounds add coupling between the
bits of a word: each pair of bits differs in at least one of
``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``, ``0x00FF00FF`` and
``0x0000FFFF``. Writes go to port A and reads to port B, as in function,
so the test exercises the paths that the function uses. Port A's read,
port B's write, the byte masks, retention and the macro's own selection
between its functional and BIST pins are not tested, and the backgrounds
and address order are logical. The datasheet's scrambling (row address
inverted, sub-arrays mirrored) is not checked against the layout.

Sequencer
~~~~~~~~~

On the ring side the start pin is sampled, armed once it has been seen low
and turned into the request by flops that a reset of either domain clears.
So a core reset alone also lowers the request and needs the pin low again,
and a request already on its way to the core cannot meet a core that armed
again after its reset. In the core the request passes a two-stage
synchronizer on the ungated clock, which is reset only with both domains, so
that a core reset alone does not turn a start that is still high into a new
rise. Two more flops on that clock arm the request once it has been seen low
with the SRAMs handed back, and hold it as a level until it falls. Everything else
runs behind the sequencer's own clock gate, which opens only while the
request and the sequencer's state disagree. Its state machine waits in
``HOLD`` for the pipeline to drain, sets the BIST enables in ``OWN``,
issues one access a cycle in ``MARCH``, waits seven cycles in ``DRAIN``
for the last compare, clears the run flag in ``FINISH`` and raises a pass
or a fail level in ``FINISHED``. The ring side synchronizes the two levels
separately. At most one is high and a core reset lowers it, so a done that
the ring side catches carries the run's own fail, even when the core is
reset as the done crosses. A falling request sends it from any state to ``RELEASE``,
which clears the BIST enables two cycles after the last access and then
returns to ``IDLE``.

The same request and state give the idle control a wake-up and hold
``ports_enabled`` low, so no new function state needs a gate of its own.
With ``mbist_start`` at 0 the request never rises, and the sequencer's
outputs and the collars stay at their reset values.

Collars and clocks
~~~~~~~~~~~~~~~~~~

The sequencer sends every collar a command of 17 bits: BIST enable, run
flag, write, read, complement, background number and address. A collar
registers it on arrival, which gives the hop across the macro field a whole
cycle, and drives both SRAMs of its pair from one set of registers in the
next cycle. Bit i of the R0 and the MX SRAM lie at the same x, so the
pattern register that drives both ``A_BIST_DIN`` buses sits between them,
and only the command enters the channel's mouth. ``A_BIST_REN``,
``B_BIST_WEN`` and ``B_BIST_DIN`` are tied to 0 and both byte masks to all
ones.

The kit's Liberty gives the BIST enables no timing arc and times
``B_DOUT`` from ``B_CLK`` alone. So ``A_BIST_CLK`` joins the write gate's
output and ``B_BIST_CLK`` the read gate's, and every BIST access is timed
by the arcs of the functional clock pins. During a run the collar's run
flag opens the port gates and the tap gates through their test enables,
together with ``scan_en``, so the SRAMs take a clock in every cycle and act
only on their BIST memory enables. The BIST enables change only with both
ports idle in the cycles before and after, since nothing times them.

Compare
~~~~~~~

The taps load in every cycle of a run, and each collar compares the tap
register of each of its SRAMs with the expected word, which follows the
read through the same three register stages as the tap. Each tap bit is
ANDed with the run flag first, so the XORs and the reduction hold still
while the taps load in function. The 32 differences are reduced to eight
registered groups and then to one mismatch bit per SRAM, and the sequencer
keeps a sticky flag for each. A tag pipeline of six stages in the
sequencer, the command's latency to the mismatch bit, gives the element,
background and address of the first failing read.

================================== ======
pipeline, core cycles              stage
================================== ======
sequencer command                  0
collar command register            1
BIST pin registers                 2
SRAM access                        3
tap register, expected word        4
group mismatch                     5
SRAM mismatch                      6
flag and first-mismatch record     7
================================== ======

The AND in front of each tap's compare adds one gate load to the tap
register, whose hop to the filter keeps the 0.45 ns offset that the tap
gains (see SRAM read budget).

Budgets
~~~~~~~

A clean run takes 15,376 core cycles from the synchronized request, of
which 15,360 are accesses. In function every BIST register is behind a
closed gate, and the collars' compare inputs are held by the run flag.
Only the two synchronizer stages and the two request flops run on the
ungated clock, about 12 uW at 140 MHz. The gates' enables are static.

A run makes one access to every SRAM in each cycle, a read or a write,
which draws about 60% of the workload's SRAM current (2.5 against 4.2 mA
an SRAM at the fast corner on the compact part). Its power, static drop and
supply current density are taken from the testbench's self-test run at the
fast corner and held to the same limits as the workload's.

The layouts came out at about 2,080 more synthesized cells than release
3.0 (8% of the block) and well under the 62,000 ceiling. In function the
BIST's own registers, gates and logic draw about 0.2 mW. The plan had not
counted the BIST clock pins, which load the port clocks on every functional
access, and the compact part's clock tree came out 0.7 mW above release
3.1's in the trunk, so that part's tree may skew by 0.30 ns instead of 0.25
ns. Its tree moves by a few tenths of a milliwatt from one placement to the
next, and its leaves aim at 150 ps of clock slew at the slow corner, about
100 ps at the typical one, where the sign-off allows 150 ps. That needs a
fifth fewer clock buffers and leaves it 1.4 mW within its goal
(``runs/r54_release.rst``).
