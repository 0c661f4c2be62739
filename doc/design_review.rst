Cheju-MC design review
======================

Before design work the plan was worked through with concrete cases against
the requirements, and every fault that a case could show was fixed in the
specification (``plan.rst`` and ``interface.rst``). Each row gives the failing
case, its severity, the fix and the run that covers it. A run named
``test=NAME`` is a run of the testbench. Serious means wrong pixels, lost or
repeated beats, or a missed target. Minor means a wrong figure or an undefined
rule.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - R1
     - The quads of a frame arrive with gaps, so the block drains between
       quads. An update written for the next frame was applied at the first
       gap, and the rest of the frame was blended with the new phase. A new
       width moved the row end in mid-frame.
     - serious
     - The pending copy becomes a frame's settings only when the first beat of
       that frame's quad 0 is taken.
     - ``test=settings``, with quads 450 cycles apart; planted fault
       ``r1_settings_at_gap``
   * - R2
     - Back-to-back frames with different phase. Leaf setup runs a leaf ahead
       of issue and the blend about ten cycles behind it, so a single switch
       point scaled the new frame's first leaf with the old phase, or blended
       the old frame's last pairs with the new one. With next 200, previous
       100 and the phase going from 26 to 51, a pair came out as 180 instead
       of 141.
     - serious
     - Two settings banks, and a one-bit bank tag carried by every quad, leaf
       and pair. The fill units start a frame's strips only once its settings
       are latched.
     - ``test=settings``; planted fault ``r2_one_settings_bank``
   * - R3
     - After the last quad the fourth slot is full and both fill readies are
       low, but the frame-store client keeps valid high on its next beat. If
       any fill valid opens the main clock gate, the whole tree runs at
       140 MHz through idle, the macro branches included. That is an
       estimated 25 to 50% of the workload's power against the 15% limit.
     - serious
     - A fill valid wakes the block only while its fill unit could take the
       beat (see R11).
     - ``test=workload`` idle window with the fill sources valid, idle-power
       measurement; planted fault ``r3_fill_valid_wakes``
   * - R4
     - ``pix_ready`` is low at the end of a frame and no input is valid. The
       gate closed with ``pix_valid`` high, and the formatter took the same
       pair at every edge until some input woke the block.
     - serious
     - The gate closes only when the node FIFO, the leaf walk, the pipeline
       and the output FIFO are empty, ``pix_valid`` is low, no hand-over is in
       progress and the ready outputs are low.
     - ``test=gaps``, with ``pix_ready`` held low for several thousand cycles
       after the last quad and then released, and the last pair held alone on
       the link; planted fault ``r4_gate_closes_pair_waiting``
   * - R5
     - A core reset alone in the middle of a quad's grid and of a strip. The
       links carry no markers, so the block took the estimator's fourth beat
       as the first of a quad and the 51st fill beat as the first of strip
       -1, and stayed misaligned.
     - serious
     - The estimator and the frame-store client restart with ``rst_core_n`` at
       the first beat of a frame. A core reset empties the scoreboards and
       restarts the quad count at quad 0.
     - ``test=core_reset``, with node and fill beats offered in the first
       cycle after the reset; planted fault ``r5_quad_count_kept``
   * - R6
     - A ring reset alone. A hand-over toggle that reset to 1 looked like an
       update, so the core took the defaults and ``enable`` fell with nothing
       written. A shift in the first cycles after ``rst_ring_n`` rose was lost
       in the reset synchronizer and moved every field along the ring.
     - serious
     - A request and acknowledge hand-over that a reset of one side alone can
       neither start nor lose. ``ring_shift`` and ``ring_update`` are ignored
       at the first two ``clk_ring`` edges after reset and act from the third.
     - ``test=ring_reset``, with ring accesses at the first and the first
       accepted edge; planted fault ``r6_ring_reset_handover``
   * - R7
     - Wake-up flops at the clock root. They sample ``node_valid`` and the
       fill valids, so they are port registers and must be clocked within
       500 ps of the mean. At the root they were 1.5 to 2.5 ns early, and a
       fill valid had 1.2 ns for 1.25 mm of wire.
     - serious
     - Each wake-up flop sits next to its pin on a short ungated branch,
       balanced to the gated tree's insertion delay.
     - clocks check of the full sign-off, port-skew script on the routed
       design
   * - R8
     - At a width of 120 the new row's strip -1 goes to slot 3, which the old
       row's last quad still reads, so a quad-row change costs 384 cycles
       rather than 256.
     - minor
     - Throughput budget redone. About 226 cycles per quad remain against
       128, so it still closes.
     - ``test=workload``, figure ``pixels_per_kilocycle``
   * - R9
     - A zoom of 1/16 across 1,920 pixels needs vectors spanning 120 pixels,
       but 8-bit quarter-pel vectors span 64.
     - minor
     - The workload zooms by 1/32 about the frame centre.
     - ``test=workload``, whose generator checks every vector's range and
       reports its leaf and conflict counts
   * - R10
     - The outline first quoted, 1,900 by 1,265 um, gives 1,270,133 /
       2,403,500 = 52.8% utilization, not 54%.
     - minor
     - About 1,880 by 1,250 um (2.35 mm2) at 54% and 3:2, derived again from
       the synthesized area.
     - floorplan check in CI, on the placed design's utilization
   * - R11
     - Between frames the frame-store client offers the next frame's first
       fill beat while the fill unit waits for that frame's settings. A free
       slot alone was enough to wake the block, so the waiting beat held the
       main clock gate open through the gap.
     - serious
     - A fill valid wakes the block only while its fill unit can take a beat:
       the frame's settings are latched, strips are left and the next strip's
       slot is released.
     - ``test=idle`` and ``test=wake``, idle-power measurement; planted fault
       ``r11_wake_before_settings``
   * - R12
     - A ring reset during a settings hand-over could load defaults or a mix
       of old and new bits into the core, or lose the update.
     - serious
     - The hand-over copies from a transfer register. The transfer register,
       its request, the core's pending copy and the acknowledge are reset
       only while both domains are in reset. The transfer register is loaded
       only when no hand-over is in progress, and the latest update waits.
     - ``test=handover``, with ring resets from 2 ns to 5 ring cycles after
       an update; planted fault ``r12_ring_reset_clears_transfer``
   * - R13
     - A conflicting pair near the edge of the window. Its second block
       reached one word past the live strips into the slot being filled, so a
       read and a write met on one SRAM address.
     - serious
     - Clamp bounds that keep every fetched 2x2 block inside the live strips
       (columns ``16qc - 16`` to ``16qc + 29.75``), and an assertion in the
       bank wrapper.
     - ``test=extremes``, which clamps at every window edge; planted fault
       ``r13_clamp_word_too_far``, which also trips the bank wrapper's
       assertion in ``test=workload``
   * - R14
     - The rounding of the halved chroma displacement was undefined, so the
       model and the RTL could differ by a quarter chroma sample.
     - minor
     - The rounded luma position of pixel 0 is halved and floored onto the
       chroma grid (``Pc = Px0 >> 1``), with worked examples in the
       specification.
     - chroma check against the model in every run; planted fault
       ``r14_chroma_rounded_up``

Findings on the signed-off layout
---------------------------------

The first signed-off layout was read again as the chip team receives it.
These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - H1
     - The idle power window of ``test=workload`` lies in mid-frame, after
       quad 128 of a 120-wide frame, where every strip slot is full. The
       idle that the specification names comes after a complete frame, with
       both frame-store clients offering the next frame's strip -1 and
       ``enable`` set, and its power was not measured.
     - serious
     - ``test=idle`` prints its window between frames and fails unless both
       fill links offer the first beat of the next frame through it. The
       idle power check measures both windows and fails on the worse. The
       handed-off idle report is the one between frames (1.6%).
     - ``make check-power-idle``, ``test=idle``
   * - H2
     - Three mutants survived the sign-off's draw without an account.
     - minor
     - Mutant 17 (the interpolator's term of the idle ``busy``) is killed
       by ``test=wake``, which now holds each wake-up to the edge that the
       frozen RTL gives. Mutants 21 and 24 (a synchronizer stage and
       ``pair_fits`` without reset) change no port in operation, which
       ``tb/README.rst`` argues in full and two proofs show. The design is
       unchanged.
     - ``mutants`` check (28 of 30), ``make mutant-proofs``
   * - H3
     - The serious rows of this table had no planted fault, so nothing showed
       that the bench catches each hazard if it comes back.
     - minor
     - A patch in ``tests/faults/`` for each of R1 to R6 and R11 to R14,
       listed as a ``[[fault]]`` that must fail the bench.
     - ``faults`` check of the whole sign-off
   * - H4
     - The IR analysis fed the grid over every TopMetal1 pin along its whole
       length, which says nothing of the chip's connection.
     - minor
     - The chip's TopMetal2 straps are specified in ``integration.rst``
       (six of each net, 10 um wide at a 200 um pitch), and the sign-off
       feeds the grid only where they cross the block's pins. The block's
       drop is 0.07% and the straps' about 0.38%, which leaves 2.55% to the
       chip.
     - ``ir`` check of the whole sign-off with ``[power] sources``
   * - H5
     - The worst hold path, the read address into
       ``u_window_next.u_bank_r1_w1`` ``B_ADDR[5]`` at the fast corner, kept
       30 ps of the flow's 100 ps margin. Routing had taken the rest, and the
       ECO stage repaired only negative slack.
     - serious
     - The ECO stage repairs hold up to the flow's margin on extracted
       wires. Sign-off hold is now +0.137 ns at the fast corner.
     - ``slack`` check of the whole sign-off, ``runs/r07_hold_eco.rst``
   * - H6
     - The settings ring accepted a zero width or height, which the
       specification left undefined. Release 1.2 started a frame on them: a
       zero width stopped its fill units after the first strip and the block
       waited until a core reset; a zero height ran a frame of 256 quad rows.
     - serious
     - Settings with a zero width or height act as ``enable`` 0. The change
       is one register's next state, made in metal on release 1.2's layout
       (release 1.3, ``plan.rst``, Metal-only patch).
     - ``test=settings``, zero width, zero height and both;
       ``runs/r20_zero_size.rst``; planted fault ``h6_zero_size_starts_frame``

Review of the 166.7 MHz plan
----------------------------

The plan for the faster grade (``plan.rst``, SRAM read budget, Port budgets
and the sign-off goals) was reviewed in the same way before its layout work.
These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - S1
     - At 6.0 ns the SRAM read needs its taps clocked about 0.3 to 0.45 ns
       after ``B_CLK``. Five scan chains started and ended on tap
       registers, which made them port registers, held within 0.5 ns of the
       mean arrival at every corner, so an offset planned against the SRAM
       alone could fail the sign-off's clocks check.
     - serious
     - No chain starts or ends on a tap (``scan_stitch.tcl``, held by the
       floorplan check), and each bank's taps are clocked a planned 0.45 ns
       after ``B_CLK`` through a buffer on the read gate's leaf net, or the
       nearest net above it with room (``plan.rst``, SRAM read budget).
     - ``clocks`` and ``slack`` checks in both modes; own clock-tree check
       against the plan; ``runs/r26_taps.rst``
   * - S2
     - The fill valids reach the enables of the clock gates that ``take``
       drives, and a gate's clock pin arrives before the mean that the
       3.9 ns input delay counts from. The worst such path had +0.892 ns at
       7.142 ns, so about -0.25 ns was expected at 6.0 ns.
     - serious
     - The budget is derived in ``plan.rst`` (Port budgets) and the gate
       enables are a class of their own in the path tables. The layout's
       sizing closes them (-0.288 ns placed, +0.175 ns after the tree in the
       trial, +0.193 ns in release 2.0). Should it not, the write data can
       load every cycle.
     - path tables ``make paths-cts`` and ``make paths-final``;
       ``runs/r25_trial.rst``, ``runs/r26_taps.rst``
   * - S3
     - With the period goal listed in ``signoff/pending``, the sign-off
       gives SIGNOFF OPEN and ``--release`` fails, so a fallback of signing
       off the best period could not hold.
     - minor
     - Had 6.0 ns been missed after three attempts, the goal would stay
       pending with its best figure and cause, and the README would state
       that release 2.0 is not signed off at 6.0 ns. It was met.
     - the release run's verdict, quoted in the README
   * - S4
     - A power cap of 78 mW scaled to 6.0 ns (92.8 mW) would have passed a
       layout 11% worse than release 1.3, whose 70.28 mW is 83.7 mW at
       6.0 ns for the same energy per workload.
     - minor
     - Goal ``power_mw`` at most 88 mW, 5% over release 1.3's energy per
       workload.
     - ``goals`` check of the whole sign-off
   * - S5
     - ``clk_ring`` stays at 40 ns, so a hand-over takes more core cycles
       at 6.0 ns, and frame starts and wake-ups after it fall on other
       cycles. Asking for release 1.3's cycle counts in every run would
       flag a fault that is not there.
     - minor
     - Every run must give the same outputs, the workload 17,563 cycles,
       and the locked testbench must pass unchanged.
     - ``bench`` check at 6.0 ns; ``runs/r25_trial.rst``

Review of release 2.0's weak points
-----------------------------------

Release 2.0 listed four weak points that a release of the same layout can
close, and the work on them found two more (T5 and T6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - T1
     - Mutant 2 (``hold[13]`` inverted where a waiting update starts its
       hand-over) survived at 6.0 ns. The only waiting update of the bench
       used thresholds that never set ``threshold1`` bit 4, and fell at
       the phase of ``clk_ring`` against ``clk_core`` that the period gave.
     - minor
     - Twelve waiting updates at controlled phases, each followed by a
       frame whose node vectors sit on the split thresholds, so that every
       bit of the waiting copy shows in the pairs.
     - ``test=handover``; ``mutants`` at 6.0 and 7.142 ns;
       ``runs/r32_bench.rst``
   * - T2
     - Zero-size settings had no case at the edge of a frame start, nor in
       test mode, where a one-cycle race could start a frame on them.
     - minor
     - Hand-overs of a zero width, height or both aimed at edges 5 and 6
       of a frame start, with ``test_mode`` at 0 and 1, checked against the
       rule and the model. Those at edge 4 found T5.
     - ``test=settings``; planted fault ``h6_zero_size_starts_frame``, which
       the older zero-size cases catch first and the new cases alone caught
       in a one-off copy of the bench (``runs/r32_bench.rst``)
   * - T3
     - The ECO stage's own extraction read long wires up to 0.20 ns faster
       than the sign-off's, so it could pass a path that the sign-off
       fails.
     - minor
     - The cause is traced to via resistance from the estimate settings, no
       capacitance scale per corner, a different extractor and port
       constraints chosen before routing. Release 3.0's ECO stage takes
       the fix and repairs with a 0.04 ns margin (``plan.rst``, Antenna
       diodes and ECO extraction).
     - ``make eco-correlation``, which fails beyond the margin;
       ``runs/r31_eco_rc.rst``, ``runs/r40_signoff.rst``
   * - T4
     - The LEF abstract had only been read back, and no router had reached
       its pins from outside or crossed it on TopMetal2.
     - minor
     - The abstract is routed in a test die, every pin to the die's edge
       and four nets across the block on TopMetal2.
     - ``make handoff-chip``, its self-test; ``runs/r30_abstract_chip.rst``
   * - T5
     - A frame start offered at edge 4 of a hand-over of zero-size
       settings is taken and the frame runs on the zero-size copy, because
       ``node_ready`` and the frame's settings come from copies one hand-over
       apart. A zero width then stops the fill links at the second strip.
     - serious
     - Frame starts stop while a hand-over is pending, and the copy lands
       one cycle later, from a third stage of the request (``plan.rst``,
       Settings). Release 2.2 made the change in metal only, and release 3.0
       has it in the RTL. Release 1.3 at 140 MHz keeps the fault.
     - the edge cases of the bench, which fail on release 2.1's RTL
       (``runs/r36_bench.rst``, ``runs/r39_bench.rst``); planted fault
       ``t5_frame_start_race``; ``make rtl-equivalence`` against release
       2.2's patched RTL
   * - T6
     - 196 of the 214 inputs have no diode inside the block, and the
       block's wires take up to 198.8 of the antenna limit of 200 on some,
       so a short chip wire to such a pin breaks the rule.
     - minor
     - Release 3.0 has a diode at every input, in the core's edge next to
       its pin, so the abstract gives each input a diode area.
     - ``make handoff-chip``, which now fails on any antenna fault, and its
       spoiled abstract without diode areas; ``runs/r30_abstract_chip.rst``,
       ``runs/r40_signoff.rst``

Review of the metal-only fix
----------------------------

The plan for fixing T5 in metal on release 2.0's spares (``plan.rst``,
Settings and Metal-only patch) was worked through against release 2.0's
netlist and layout. These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - E1
     - The landing writes the 39-bit copy and ``transfer_acknowledge``.
       In the netlist the acknowledge's next state is the synchronized
       request itself, with no enable, and the copy sits behind recirculating
       muxes. Delaying the copy alone lets the acknowledge go back, so the
       ring side counts the update delivered while the copy never loads it.
     - serious
     - The acknowledge's D input and the copy's select (the xnor ``_20084_``)
       both move to the third stage, so one branch loads both.
     - planted fault ``e1_copy_held_alone``; updates to ``enable`` 0 and
       to a new phase landing while a frame start waits, every later frame
       against the model; equivalence of the fixed layout with the patched
       RTL
   * - E2
     - A spare flop that takes a function on a gated clock leaf never
       clocks while the block sleeps, and one reset by the core reset alone
       makes a false hand-over after a core reset.
     - serious
     - The third stage is the spare flop of cluster 12 on the request
       synchronizer's own ungated leaf (``clknet_leaf_7_clk_core``) and
       reset net, and follows the synchronizer on scan chain 2.
     - hand-overs from sleep after both resets and after a core reset
       alone; ``make check-scan``, ``check-scan-lengths`` (release 2.2),
       ``check-clock-tree``, ``check-spares``
   * - E3
     - A hold of the landing qualified by the registered ``frame_at_start``
       misses a frame whose first beat follows the last beat of the frame
       before at once, because the flag rises an edge late.
     - serious
     - The third stage delays every landing by one cycle, with no
       qualifier, so back-to-back frames are covered as any other.
     - back-to-back cases at every edge; planted fault
       ``e3_hold_on_frame_at_start``
   * - E4
     - The bench expected a frame start offered at edge 4 of a hand-over to
       be taken on the old copy, which no fix can give, and the core side's
       bound of 4 core cycles no longer holds.
     - minor
     - The specification's sentences change first (a start offered once the
       hand-over is pending waits for the new copy; the landing takes 5 core
       cycles at most), and the bench's expectations follow, each listed in
       ``tb/README.rst`` with its sentence.
     - the edge cases 1 to 8 on release 2.1's RTL (failing) and on the
       patched RTL and netlist
   * - E5
     - The hold planned first, on ``node_ready`` and ``could_start``, needs
       ``node_ready`` beside the settings core and a new select for the copy
       bits placed by the node FIFO. ``node_ready``'s flop net and the net
       that carries the select north (``net5638``) both run on Metal5, which
       a fix below Metal5 must leave as it is, and ``could_start`` arrives
       at 5.3 ns, too late to pass the existing 1.8 ns branch to those bits
       within the 6.0 ns period.
     - serious
     - The third stage, which needs neither net: only nets without Metal5
       gain or lose a pin, checked by ``make check-masks`` in release 2.2's
       checkout.
     - ``runs/r35_metal.rst``; ``make check-masks`` (release 2.2); the
       frozen check

Review of the next-layout plan
------------------------------

The plan for release 3.0, release 2.2's function in the RTL on a new layout
signed off at 6.0 ns and at 7.142 ns (``plan.rst``, Settings and Antenna
diodes and ECO extraction), was worked through against release 2.2's
build, configurations and bench. These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - N1
     - A sign-off at 7.142 ns with only its constraints changed would still
       run the bench, the power run and the sdc check at 6.0 ns, which the
       design file gives, and measure about 85 mW against a goal of 74 mW.
     - serious
     - ``signoff/cheju_mc_140.toml`` has its own design file,
       ``design_140.json``, with ``clk_core`` at 7.142 ns, and its own
       constraints, ``constraints/cheju_mc_140.sdc``. The idle-power check
       and the hand-off's power reports run a second time at that clock.
     - the whole sign-off of ``cheju_mc_140`` and its power figure; ``make
       check-power-idle-140``; ``runs/r40_signoff.rst``
   * - N2
     - Release 2.2's machinery fails on folded RTL and a new layout: the
       patch stops on RTL that already holds it, the unpatched design's
       listed miss passes, the byte comparison with release 2.0 and the
       metal stage fail, and nothing builds release 2.2 for the frozen
       check.
     - serious
     - The patched copy, the metal stage, the ECO configuration, the
       listed miss and the release 2.0 comparison leave the build. ``make
       release-2.2`` rebuilds release 2.2 from its commit, whose final DEF
       is the frozen start for pins, pin order and outline, and whose RTL
       with its patch is the reference of ``make rtl-equivalence``.
     - ``make ci``; the frozen check against release 2.2's rebuilt DEF;
       ``make rtl-equivalence`` and its self-test


Review of the compact part's plan
---------------------------------

The plan for release 3.1, the same RTL in a die of at most 2,145,000 um2
laid out for 7.142 ns only (``plan.rst``, Compact part), was worked through
against release 3.0's flow settings, macro, pin, spare and grid scripts,
sign-off configurations and run records. These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - C1
     - The compact part's cells and SRAMs fill about 61% of its core at the
       floorplan, while the floorplan check and the utilization check allow
       49 to 56% and compare the die with the full part's ``DIE_AREA``.
     - serious
     - Each part's flow configuration gives its bands
       (``FLOORPLAN_UTILIZATION``, ``FINAL_UTILIZATION``), channel, halo
       and die, and both checks read them, includes followed, failing on a
       missing setting. The compact part's bands are 58 to 64% and 58 to
       75%.
     - ``make PART=compact check-floorplan`` and its self-test (compact die
       grown, core shrunk, band missing); ``make PART=compact
       check-utilization`` and its self-test
   * - C2
     - The full part's pin places and spare sites are fixed places of its
       outline: its north pins lie above the new die, scaling them puts 122
       of 132 over the SRAM columns, and nine spare sites fall outside the
       core or on the moved SRAMs.
     - serious
     - ``scripts/compact_pins.py`` writes ``flow/pins_compact.tcl`` from
       release 3.0's final DEF, each edge's pins in their order, mapped from
       the full part's spine and band into the compact part's and pushed
       apart to the pin pitch. ``flow/spare_sites_compact.tcl`` comes from
       the compact part's routed trial. Release 3.0's files are unchanged.
     - the frozen ``pin_order`` check against release 3.0's final DEF; the
       floorplan check's pin sides; ``make PART=compact check-spares``
   * - C3
     - 55 of the 324 supply feed points of the full part lie outside the
       compact die, among them the VSS strap row at y = 1,200 um.
     - serious
     - ``signoff/cheju_mc_compact.supply.toml`` is written by
       ``scripts/supply_sources.py`` from the compact part's routed trial
       for six straps of each net at a 190 um pitch (VDD from y = 100 um,
       VSS from y = 195 um), the strap plan of ``integration.rst``.
     - the IR check of the compact sign-off, worse rail against 3%
   * - C4
     - CI, the early sign-off, the equivalence proof and the floorplan check
       read one build folder with release 3.0's settings and constraints.
     - minor
     - ``PART=compact`` gives every target the compact part's flow
       configuration, design file, sign-off configuration, constraints and
       build folder. ``make ci`` runs both parts' flows side by side; the
       compact part's bench, mutants and faults run in its whole sign-off.
     - ``make ci`` from a clean clone; release 3.0's final DEF still
       ``238a4915...``
   * - C5
     - A power goal of 70.0 mW left 36.51 mW for the cells, below release
       1.3's 36.79 mW with cells already sized for 7.142 ns.
     - minor
     - The goal is 71.0 mW. The breakdown of the first routed trial
       (71.08 mW, 71.37 mW with spares) names the savings that reach it:
       a clock tree with buffers up to 300 um apart (0.8 mW) and an ECO
       hold margin of 0.05 ns (0.2 mW).
     - ``runs/r42_compact_power.rst``; the power check of the compact
       sign-off

Review of the current-density and density plan
-----------------------------------------------

The plan for release 3.2 (``plan.rst``, Current density and Metal density)
was worked through against the supply grid as built, both parts' sign-off
configurations, the sign-off command's help, the kit's technology LEF,
density deck and filler, and the process specification's section 2.15.
These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - M1
     - The kit's filler fills only inside a seal ring (layer 39/0), which
       the block has none of, so on the block it adds nothing; and it fills
       TopMetal1 and TopMetal2 together, while TopMetal2 is the chip's.
     - serious
     - ``scripts/fill_copy.py`` draws a temporary ring inside the die, keeps
       fill off the SRAMs with the kit's no-fill layers, and removes the
       ring and every TopMetal2 fill shape afterwards; it fails when a
       planned layer gets no fill.
     - ``r47_density``, fill counts by layer on both parts; ``make
       fill-selftest`` and ``make fill-fixture-selftest``; ``r49_density_flow``,
       the second copy with the flow's fill, ``make fill-flow-selftest``
   * - M2
     - An including configuration cannot give ``files.gds`` the filled copy,
       and on the unfilled GDS the minimum rules always fail, so the
       command's verdict is FAIL under ``--only`` too.
     - minor
     - The filled copy's runs have configurations of their own with the
       locked limits and their own files; density stays the command's
       check, recorded like the extra rules, with every failing rule listed
       by layer and window.
     - ``r47_density``, both runs of each part; ``r49_density_flow``, the
       flow-filled copy of each part, where only TopMetal2's rule fails
   * - M3
     - The kit's current figures hold for 11 years at 105 C, while the block
       is signed off at 125 C, so calling them conservative was wrong; the
       kit's EM note concerns field solvers and gives no wire limit.
     - minor
     - The checks judge the kit's figures as written, with their
       conditions, and report each ratio against a 125 C estimate (0.9 eV,
       exponent 2, 0.50 of the figure) as well.
     - ``r46_current_density``, both ratios per layer and place
   * - M4
     - The signal-net screen bounds the average current only; a clock wire
       moves its charge in edges of about 0.15 ns, so its RMS current is
       several times higher.
     - minor
     - The check is named an average-current screen, takes the signal vias
       too, and the notes say that the kit gives no RMS or peak figure, so
       self-heating is not checked.
     - ``r46_current_density``, signal screen of both parts
   * - M5
     - An analysis on ``cheju_mc_140.toml`` runs the full part's workload at
       7.142 ns, 16% below the current of the 166.7 MHz chips, and the
       plan's 3.5 mA per SRAM was the 7.142 ns figure at the typical corner.
     - serious
     - The full part's analysis includes ``cheju_mc.toml`` (6.0 ns), the
       compact part's ``cheju_mc_compact.toml``, each at the fast corner,
       and the check sets each SRAM's current beside its expected 4.6 mA
       and 3.9 mA.
     - ``r46_current_density``, 5.0 mA and 4.2 mA per SRAM

Review of the memory self-test plan
-----------------------------------

The plan for release 4.0 (``plan.rst``, Memory self-test, and
``interface.rst``, Memory self-test) was worked through against the RTL of
the bank wrapper, idle control, reference window and settings ring, the
sign-off command's rules for the testbench, and the kit's SRAM datasheet,
Liberty and models. Lesser points were fixed in the plan at once: the proof
against release 3.0 leaves out the BIST pins that release 3.0 ties off and
proves the BIST enables stay 0 instead, the start synchronizer sits on the
ungated clock, a run draws about the workload's SRAM power, and the flags'
scan places differ by part. These rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - case
     - severity
     - fix
     - covered by
   * - B1
     - The testbench has twelve runs, all in use, may not reach inside the
       design, and the RTL has no scan chains, so a fault cannot be put into
       the kit's memory array and the eight flags cannot be read. BIST lines
       that no run reaches would also count against coverage.
     - serious
     - The self-test cases share two runs, made room for by running the
       three gap cases in one run with their seeds and order unchanged.
       Faults come from a shell around the kit's unchanged model, used as
       the macros' model in the sign-off, which acts only while the BIST
       enables are set and a run names a fault, one SRAM at a time, so
       that ``mbist_fail`` names it. The flags and the record are read
       through the chains on the netlist by ``make check-scan``.
     - ``test=mbist`` and ``test=mbist_faults`` on RTL and both netlists,
       ``make check-scan`` on both parts (``r52_bist_bench``)
   * - B2
     - With a level start, a core or ring reset in mid-run left the pin
       high and the run started again, and nothing held the readies low,
       so a frame could be taken while the BIST owned the SRAMs.
     - serious
     - A run starts only on a rise seen after the start was low since
       either reset, ``mbist_start`` is ignored until the ring's reset
       synchronizer releases, and ``ports_enabled`` holds the node and fill
       readies low from the request until the hand-back.
     - ``test=mbist``, its core reset, ring reset and readies cases
       (``r52_bist_bench``)
   * - B3
     - After a quick fall and rise of the start, ``mbist_done`` could show
       the previous run's result, and a core asleep after a run never saw
       the fall, kept the BIST enables set and did not hand the SRAMs back.
     - serious
     - Start and done are a request and an acknowledge. The core wakes on
       either edge of the synchronized start, clears its done and hands
       back on a running clock, ``mbist_done`` follows only the
       synchronized core done, and the start may rise again only after
       done has fallen.
     - ``test=mbist``, its early start and asleep cases (``r52_bist_bench``)
   * - B4
     - Comparing the tap registers, which load on every functional read,
       would toggle 256 XOR gates and the first reduction stage in
       function, about 0.1 mW, and the BIST's clock gates about 0.05 mW
       more, against the compact part's margin of 0.48 mW.
     - serious
     - The compare's first stage is an AND with the run flag at each tap
       bit, the collars and the sequencer sit behind clock gates of their
       own, and the compact part's power breakdown gains a BIST line.
     - workload power of both parts against releases 3.0 and 3.1
       (``r53_signoff``)
   * - B5
     - One pattern register per window would run each ``A_BIST_DIN`` bit
       about 1.05 mm through both channel mouths, where release 3.1 found
       its overflow, and the compact part's 70 um lane leaves about 15 um
       at each pin edge.
     - serious
     - One collar and pattern register per SRAM pair inside its channel,
       the background built there, so that only the command enters the
       mouth, and a global-route trial of each part with the collars
       placed before detailed routing.
     - ``r51_bist_trial``, both parts' congestion maps and pictures
