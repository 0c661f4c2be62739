Cheju-MC interface
==================

The block has three input links and one output link of the valid/ready kind,
a daisy-chained settings ring, two clocks with their resets, and the scan
ports. Every port is registered next to its pin. The arithmetic behind the
pixel values is given in ``plan.rst``.

Ports
-----

=================== ===== ===== ========= =====================================
port                dir   width clock     function
=================== ===== ===== ========= =====================================
clk_core            in    1               core clock, 166.7 MHz (release 1.3: 140)
rst_core_n          in    1               core reset, asynchronous, active low
clk_ring            in    1               ring clock, 25 MHz, asynchronous
rst_ring_n          in    1               ring reset, asynchronous, active low
node_valid          in    1     clk_core  node beat offered
node_ready          out   1     clk_core  node beat taken when both are high
node_data           in    64    clk_core  four node vectors, lane 0 in 15:0
fill_prev_valid     in    1     clk_core  previous-frame fill beat offered
fill_prev_ready     out   1     clk_core  fill beat taken when both are high
fill_prev_data      in    64    clk_core  two window words
fill_next_valid     in    1     clk_core  next-frame fill beat offered
fill_next_ready     out   1     clk_core  fill beat taken when both are high
fill_next_data      in    64    clk_core  two window words
pix_valid           out   1     clk_core  pixel pair offered
pix_ready           in    1     clk_core  pixel pair taken when both are high
pix_data            out   32    clk_core  ``{Cr, Y1, Cb, Y0}``
pix_pos             out   23    clk_core  ``{quad_row, quad_column,
                                          row_in_quad, pair_in_row}``
ring_in             in    1     clk_ring  serial settings in
ring_out            out   1     clk_ring  serial settings out, bit 0 of the
                                          shift register
ring_shift          in    1     clk_ring  shift enable
ring_update         in    1     clk_ring  copy the shift register to the hold
                                          register
mbist_start         in    1     clk_ring  memory self-test request
mbist_done          out   1     clk_ring  memory self-test acknowledge, result
                                          valid
mbist_fail          out   1     clk_ring  some SRAM failed, valid with
                                          ``mbist_done``
scan_en             in    1               scan shift enable, 0 in operation
test_mode           in    1               reset bypass for test, 0 in operation
scan_in             in    9               scan chain inputs
scan_out            out   9               scan chain outputs
=================== ===== ===== ========= =====================================

Links
-----

A transfer takes place at a rising edge of ``clk_core`` where valid and ready
are both high. A sender must hold valid and its data until the transfer. The
block's ready may rise and fall without a transfer, and the block never
waits for ready before it raises ``pix_valid``. Once ``pix_valid`` is high,
the block holds it and ``pix_data`` and ``pix_pos`` until the pair is taken.

``node_ready`` is high when the block is awake, not in reset, the node FIFO
has room for the beat, and either a quad is under way or, at a frame start,
the pending ``enable`` is 1. The pending ``enable`` is 1 only if the
hand-over that brought it carried a nonzero ``width`` and ``height``.

A grid leaves the node FIFO when the subdivider takes the quad's last leaf,
so while the pixel link is stalled the node link takes up to
``NODE_FIFO_QUADS`` + 4 quads, and exactly ``NODE_FIFO_QUADS`` when they
split into leaves of 4. At a frame start ``node_ready`` also waits while a
quad of the frame before last is still in the block, because the new frame's
settings go into that frame's bank. Only frames shorter than that run-ahead
can meet this.

``fill_*_ready`` is high when the block is awake,
not in reset, the frame's settings are latched, the frame has strips left, and
the slot of the strip being written is released.

Settings ring
-------------

On a rising edge of ``clk_ring`` with ``ring_shift`` high, the shift register
moves one place toward bit 0: bit 38 takes ``ring_in`` and the old bit 0 is
lost. ``ring_out`` shows bit 0. On a rising edge with ``ring_update`` high,
the hold register takes the shift register's value before that edge, so an
edge with both high updates with the old contents. The fields are given in
``plan.rst``.

The update reaches the core's pending copy by a hand-over. If no hand-over is
in progress it starts at once, otherwise the latest update waits and starts
when the current one ends. A hand-over takes at most 3 ``clk_ring`` cycles and
5 ``clk_core`` cycles.

Frame starts and settings
-------------------------

Every frame starts and runs on exactly one pending copy, the one that
allowed its start. ``node_ready`` rises for a frame's first beat only while
the pending copy allows a start, and the frame's settings are taken from that
same copy at the edge after its first beat. A copy with ``enable`` 0 or a
zero ``width`` or ``height`` never starts a frame: the block goes to sleep as
with ``enable`` 0, a frame under way ends with its own settings, and a later
hand-over of settings with a nonzero size starts the next frame. A cleared
``enable`` never stops a frame in mid-frame.

On the core side a hand-over is pending from the edge at which its request
leaves the synchronizer until the edge at which the copy lands. Count the
rising edges of ``clk_core`` from the first one after the ``clk_ring`` edge
that takes ``ring_update`` (edge 1). The request leaves the synchronizer at
edge 2, or at edge 3 when the update edge falls within the synchronizer's
setup window, and the copy lands one edge later again, at edge 4 (or 5),
whatever the node link does.

While a hand-over is pending ``node_ready`` does not rise for a frame's first
beat, so a frame start offered once it is pending waits for the new copy. A
first beat that ``node_ready`` allowed before, taken at edge 3 (or 4) at the
latest, starts its frame on the old copy, which the frame takes at the next
edge, before the new copy lands. Once the copy has landed, a frame start that
it allows is taken at the second edge after the landing, edge 6 (or 7), whether the
block was awake or woken by the hand-over. A start offered later is taken at
the edge where it is offered while the block is awake. A block that the
hand-over woke may go back to sleep after the landing, and then the offer
wakes it as under Idle. Software
needs no care in timing its updates: each frame gets one whole copy.

Resets
------

================= ============================================================
event             effect
================= ============================================================
both resets       every register at its reset value, settings at defaults
core reset alone  node FIFO, leaf walk, pipeline, output FIFO and scoreboards
                  empty, quad count at quad 0 of a frame; pending copy kept
ring reset alone  shift and hold registers at defaults, a waiting update
                  cancelled; core unchanged, a hand-over in progress completes
================= ============================================================

While ``rst_core_n`` is low, ``node_ready``, ``fill_prev_ready``,
``fill_next_ready`` and ``pix_valid`` are low. Count the rising edges of
``clk_core`` after ``rst_core_n`` rises from 1. With ``node_valid`` held high
from the first cycle and the pending ``enable`` at 1, the first node beat is
taken at an edge between the 3rd and the 8th. The fill links first take a beat
after the first beat of quad 0 is taken. The estimator and the frame-store
client restart with ``rst_core_n`` at the first beat of a frame.

Count the rising edges of ``clk_ring`` after ``rst_ring_n`` rises.
``ring_shift`` and ``ring_update`` are ignored at edges 1 and 2 and act from
edge 3. With ``test_mode`` at 1 each reset pin acts on its flops directly,
past its synchronizer, so they act from edge 1.

Resource races
--------------

=============================== =============================================
race                            outcome
=============================== =============================================
fill write and read on one bank never on one address: reads touch only the
                                three live strips, writes only the released
                                slot
update against a frame start    the frame runs whole on the copy that allowed
                                its start; a start offered while the hand-over
                                is pending waits for the new copy
core reset against a transfer   no transfer at or after the edge where reset
                                is asserted
ring reset against a hand-over  the hand-over completes with the transfer
                                register's value
wake-up against the gate        a valid seen as the gate closes reopens it,
closing                         and the beat is taken exactly once
=============================== =============================================

Idle
----

When nothing is pending the block stops its clock. While it sleeps the ready
outputs are low. A ``node_valid`` that could start or continue a quad, a fill
valid that the fill unit could take, or a settings hand-over wakes it. A beat
that wakes the block is taken at the fifth ``clk_core`` edge at which its
valid is high, at the latest.

Scan
----

In operation ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` carries
whatever the chains' last flops hold. In scan shift both are 1, both clocks
run at 25 MHz, and each ``scan_in[n]`` reaches ``scan_out[n]`` through one
chain: chains 0 to 7 on ``clk_core`` and chain 8 on ``clk_ring``.

Memory self-test
----------------

The eight SRAMs are tested at the functional clock through their own BIST
inputs, by a March C- run that the chip starts and reads on three pins of
the ring clock. ``mbist_start`` and ``mbist_done`` are a request and an
acknowledge. A test goes as follows:

1. With both resets released, raise ``mbist_start`` and hold it.
2. Wait for ``mbist_done`` to rise, and read ``mbist_fail`` with it.
3. Lower ``mbist_start`` and wait for ``mbist_done`` to fall. The SRAMs are
   then back in function, and ``mbist_start`` may rise again.
4. Pulse ``rst_core_n`` before the next frame, because the test overwrites
   both windows. The settings handed over are kept.

``mbist_start`` is sampled at the rising edges of ``clk_ring``. It is
ignored while either reset is low and at edges 1 and 2 after the later of
the two rises, and a run starts only on a rise seen after the pin was low
since the last reset of either domain. ``mbist_done`` and ``mbist_fail`` change together, at
the third or fourth ``clk_ring`` edge after the core's own done changes, and
``mbist_fail`` is low whenever ``mbist_done`` is low.

From the request until the SRAMs are handed back, ``node_ready``,
``fill_prev_ready`` and ``fill_next_ready`` are low, so no link takes a
beat. A run waits until the pipeline and the output FIFO are empty, which
needs ``pix_ready`` for pairs still in the block, and then for four more
cycles, so that the last fill writes have landed. Because the fill readies
are held low, a quad in the block that waits for a strip never completes, and
a request made while one waits does not start a run until ``mbist_start`` is
lowered again. So the chip raises ``mbist_start`` between frames, with every
quad of the last frame out. The core's clock gate
wakes on either edge of the synchronized request, so the core may sleep
with a finished run and still hand the SRAMs back when the pin falls.

Run length
~~~~~~~~~~

Count the rising edges of ``clk_core`` from the one at which the request
leaves the core's synchronizer (edge 0). That is the third, or the fourth,
``clk_core`` edge after the ``clk_ring`` edge that follows the one that
samples ``mbist_start`` high. With the pipeline empty, the core raises its
done at edge 15,376, or 15,377 if the block was asleep at edge 0, after a
clean run. The accesses themselves take 15,360 consecutive cycles, one access
to every SRAM in each, from edge 11 (12 if asleep) on. That is 92.3 us at
6.0 ns and 109.8 us at 7.142 ns. A run with a mismatch ends earlier: the
core raises its done 13 cycles after the edge at which the SRAM takes the
failing read.

Algorithm
~~~~~~~~~

Each SRAM gets six passes of March C-, one for each data background below.
In a pass, "0" writes or expects the background and "1" its complement.
All eight SRAMs run in step. Writes use port A and reads port B, as in
function, with the byte masks all ones.

======= ========= =========================
element order     operations at each address
======= ========= =========================
0       up        w0
1       up        r0, w1
2       up        r1, w0
3       down      r0, w1
4       down      r1, w0
5       up        r0
======= ========= =========================

=========== ===============
background  word
=========== ===============
0           ``0x00000000``
1           ``0x55555555``
2           ``0x33333333``
3           ``0x0F0F0F0F``
4           ``0x00FF00FF``
5           ``0x0000FFFF``
=========== ===============

Backgrounds run in the order 0 to 5, and each pass runs its elements in
order. One access is made in each cycle, so a read and a write of one
address never share a cycle, and neither do the write of one address and the
read of the next. Each SRAM thus takes 7,680 writes and 7,680 reads. Up
means address 0 to 255 and down 255 to 0, in the SRAM's logical addresses.

BIST enables
~~~~~~~~~~~~

Both ``A_BIST_EN`` and ``B_BIST_EN`` of every SRAM rise three core edges
before the first access, so the SRAM sees them high with both ports idle at
two edges first, and fall when the SRAMs are handed back, in each case with
both ports idle at the clock edges before and after the change. A core reset
clears them at once. ``A_BIST_CLK`` and ``B_BIST_CLK`` are the port clocks
of function, which run in every cycle of a run.

Results
~~~~~~~

``mbist_fail`` is the OR of one sticky flag for each SRAM. A flag is set by
a read that does not return the expected word. A run stops issuing accesses
at the first mismatch, and the element, background and address of that read
are kept. The flags and that record are scan flops in the sequencer, and the
integration notes give their chains and places for each part. All of them
are cleared when the next run starts.

================================================ ============================
register                                         content
================================================ ============================
``u_mbist_sequencer.flag[0]`` to ``flag[3]``     previous window, banks
                                                 ``r0_w0``, ``r0_w1``,
                                                 ``r1_w0``, ``r1_w1``
``u_mbist_sequencer.flag[4]`` to ``flag[7]``     next window, the same order
``u_mbist_sequencer.record_element``             element, 0 to 5
``u_mbist_sequencer.record_background``          background, 0 to 5
``u_mbist_sequencer.record_address``             logical address
================================================ ============================

Resets and early starts
~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ============================================
event                           effect
=============================== ============================================
core reset in a run             run ends at once, SRAMs back in function,
                                ``mbist_done`` stays low; a start still high
                                is ignored until it has been low
ring reset in a run             ``mbist_done`` and ``mbist_fail`` low, the
                                core hands the SRAMs back as on a fall of
                                the start; a new run needs the pin low and
                                then high
start lowered in a run          run ends, SRAMs handed back, no done
core reset or start lowered as  ``mbist_done`` may still rise, with the
a run ends                      run's ``mbist_fail``, and then falls
start lowered after a run       core clears its done and hands the SRAMs
                                back, also when it slept, then
                                ``mbist_done`` falls
core reset while ``mbist_done`` ``mbist_done`` and ``mbist_fail`` fall at
is high                         the third or fourth ``clk_ring`` edge after
                                the reset; a start still high is ignored
                                until it has been low
start raised before             ignored if its edge 0 comes less than
``mbist_done`` fell             four ``clk_core`` edges after the edge at
                                which the BIST enables fall, and must then
                                be lowered and raised again; otherwise a new
                                run starts. ``mbist_done`` falls before any
                                new result
=============================== ============================================

A low of ``mbist_start`` that no ``clk_ring`` edge samples is not seen.
With ``mbist_start`` at 0 the block behaves exactly as without the
self-test.
