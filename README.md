# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells, in two speed grades of the
same function, pins and outline: 166.7 MHz (releases 2.1 and 2.0) and
140 MHz (release 1.3).

This is release 2.1 of the 166.7 MHz grade, commit `e770ce0`. It keeps release 2.0's RTL,
constraints, layout, netlists and hand-off views byte for byte, and adds to
the testbench, to the project's own checks and to the records: a bench case
that kills the sign-off's mutant 2 at both grades' clocks, zero-size settings
against a frame start, the ECO stage's extraction traced against the
sign-off's, and the LEF abstract routed in a test die. The release sign-off
(`signoff run --release`) gave SIGNOFF PASS on commit `e770ce0`, with the
period goal of 6.0 ns and the power goal of 88 mW, in both modes at the
slow, typical and fast corners, with nothing open, after `make signoff` from
a clean checkout had passed with the project's own checks, the hand-off
views and their comparison with release 2.0 (`runs/r34_release.rst`).

The new zero-size cases found a fault that release 2.1 keeps, since it keeps
release 2.0's RTL (releases 1.3 and 2.0 have it too): a frame start offered
in the one core cycle before a hand-over of settings with a zero width or
height reaches the frame control starts a frame on those settings. With a
zero width the fill links then stop at the second strip and the block makes
no more progress, and with a zero height the frame runs on the wrong
settings. Software that updates the
settings between frames, as `doc/interface.rst` advises, can still meet it if
the update lands just before the next frame's first beat. The case is a listed
miss (`make bench-misses`), and the fix is planned for the next RTL change
(`doc/plan.rst`, Next layout; review row T5).

![Routed layout of release 2.0, which release 2.1 keeps, spare clusters in orange](runs/r33_signoff/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 6.0 ns (goal `period_ns`), setup uncertainty 0.21 ns | setup WNS +0.208 ns | r33_signoff |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.123 ns fast, +0.380 ns slow | r33_signoff |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r33_signoff |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r33_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns, unchanged in ns | met, port skew 0.089 ns (0.5 ns allowed) | r33_signoff |
| SRAM read | taps clocked a planned 0.45 ns after `B_CLK`, +/- 0.15 ns | 0.50 to 0.56 ns at the slow corner | `make check-clock-tree` in r33_signoff |
| workload power | at most 88 mW (goal `power_mw`) | 85.38 mW: standard cells 45.52 mW, SRAMs 39.86 mW | r33_signoff |
| idle power | at most 15% of the workload's standard-cell power | 2.5% between frames, 2.5% in mid-frame | `make check-power-idle` in r33_signoff |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | r33_signoff |
| size | about 31,000 cells | 23,269 synthesized, 33,860 placed, 558 of them spares | r33_signoff |
| layout and hand-off views | release 2.0's | byte for byte (GDS without its dates), logic frozen to release 2.0's netlist | `make check-release-2.0`, frozen check in r33_signoff |
| outline, pins and pin order | release 1.3's | unchanged since release 2.0 | r28_signoff |
| spare cells | every cell within 280 um of a cluster | 558 in 31 clusters, farthest cell 269 um | `make check-spares` in r33_signoff |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | r33_signoff |
| static IR drop | 3% per rail | 0.125% (1.51 mV) on the worse rail | r33_signoff |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r33_signoff |
| extra DRC rules | clean | 0 markers on the same GDS | r28_signoff, apart |
| bench on RTL and netlists | every run passes | 12 of 12 at 6.0 ns, gate level from four starts, and at 7.142 ns on the RTL | r33_signoff, r32_bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20, at 6.0 ns and at 7.142 ns | r33_signoff, r32_bench |
| planted review faults | each caught | 11 of 11 | r33_signoff |
| coverage | 90% lines and branches | 100% and 100% | r33_signoff |
| abstract in a test die | every pin routed from outside, TopMetal2 free over the block | 287 nets routed with no violation and traced pin to pin | `make handoff-chip`, r30_abstract_chip |
| scan shift | every chain flushes, no chain ends on a tap | 9 of 9 chains, exact lengths | `make check-scan`, `make check-floorplan` |
| reset | no control output unknown | none unknown | `make check-reset-x` in r33_signoff |

The figures come from `r33_signoff` on commit `31a63d2`, whose layout
is release 2.0's (final DEF `a6f9af40...`), and `runs/signoff.csv` holds
them. The release run `r34_release` rebuilt the same DEF from a clean
checkout of `e770ce0` and gave the same figures. The SRAM figures rest on the kit's Liberty models of the SRAM, whose
fast view is characterised at -55 C against the cells' -40 C.

## What changed since release 2.0, and why

Nothing that the chip receives. Every change is in the bench, the project's
own checks, the documents and the records:

- Bench (`runs/r32_bench.rst`): `test=handover` ends with twelve updates
  that wait for a hand-over, at controlled phases of `clk_ring` against
  `clk_core`, each followed by a frame that shows every bit of the waiting
  copy. Mutant 2 is now killed at 6.0 ns and at 7.142 ns. `test=settings`
  ends with hand-overs of a zero width, height or both aimed at the edges
  of a frame start, in operation and in test mode. They fail on release
  1.2's enable and pass at edges 5 and 6. At edge 4 they show the fault
  above, which `make bench-misses` keeps as a listed miss.
- ECO extraction (`runs/r31_eco_rc.rst`): the ECO stage's extraction reads
  long wires faster than the sign-off's because its vias keep the estimate
  settings' 2 ohm (the LEF has 20), it times the slow corner on nominal
  capacitance (the sign-off scales it by 1.12), its extractor spreads the
  capacitance differently, and its port constraints were chosen before
  routing. `make eco-correlation` repeats the comparison. The fix goes into
  the next layout, since it would move this one (`doc/plan.rst`, Next
  layout).
- Abstract (`runs/r30_abstract_chip.rst`): `make handoff-chip` places the
  LEF in a test die, routes all 283 signal pins to the die's edge and four
  nets over the block on TopMetal2, and passes only with every net traced
  and no violation. It found that five such routes break the antenna rule
  at the block's inputs, most of which have no diode inside the block, so
  `doc/integration.rst` asks the chip for a diode at each input.
- Sign-off: `make release-2.0` rebuilds release 2.0 from its commit, and
  `make signoff` builds it in place of release 1.3's. `[frozen]` holds
  ports, netlist, clock tree and logic to release 2.0's final netlist, and
  `make check-release-2.0` holds the DEF, GDS, netlists and the 21
  hand-off views to release 2.0's byte for byte.
- Review rows T1 to T6 (`doc/design_review.rst`).

## Status

Closed: the specification at 6.0 ns (`doc/plan.rst`, `doc/interface.rst`),
the review table with rows T1 to T6, the RTL as release 1.3 left it, the
reference model and the testbench, the constraints for both modes, synthesis
with register clock gating, the layout, GDS, the whole sign-off with the
period and power goals, the project's own checks, and the hand-off views with
the integration notes (`doc/integration.rst`).

The RTL has not changed since release 1.3 (commit `e23ea8e`), and the layout
not since release 2.0.

Open: nothing in the sign-off, so there is no `signoff/pending`. The fault
above (review row T5) is open in the RTL and stands as the listed miss of
`make bench-misses`.

Left out or weak, with the reason:

- The fault of review row T5, above. The bench counts a hand-over as
  reaching a frame start at edge 5, where an awake block takes a waiting
  frame start, because the specification bounds the hand-over and gives no
  edge. The same timing can let one frame start on a hand-over that clears
  `enable`, which was reasoned from the RTL and not run.
- The sign-off's frozen check refuses a start whose bytes are the final
  DEF's, which release 2.0's rebuilt DEF is. It therefore holds logic,
  netlist, ports and clock tree from release 2.0's final netlist, and
  placement, masks, pins and outline rest on the project's byte comparison
  (`make check-release-2.0`), which the sign-off does not run.
- 196 of the 214 inputs have no antenna diode inside the block, and on 14
  of them the block's wires take 192 to 199 of the limit of 200. The chip
  must add a diode or reach those pins from above (review row T6).
- The ECO stage still reads long wires faster than the sign-off, by up
  to 0.20 ns on the endpoints within 1 ns of the worst and 0.31 ns over
  all endpoints. It repairs only what it sees, so a long weak net can pass it.
  The cause is traced and the fix waits for the next layout.
- The waiting updates of `test=handover` stretch twelve low phases of
  `clk_ring`, so the sign-off reports that run's ring period as 40.0 and
  40.01 ns. At these clocks an update waits at every phase, so the phases
  make the case robust rather than decide the kill.
- `test=extremes` counts its clamped pixels differently at 6.0 ns than at
  7.142 ns, since its frames follow ring hand-overs. Every output still
  matches the model.
- The worst setup paths (+0.21 ns) run from the fill valids into their
  units' clock-gate enables and state (review row S2), closed by sizing.
- A metal-only fix on one of the tightest paths needs a spare nearer than
  the 280 um reach (`doc/plan.rst`, Spare cells).
- Global routing ends 44 tracks over its adjusted capacity on 42 edges, all
  of which have free tracks. Detailed routing is clean.
- The decaps' capacitance comes from the kit's transistor netlists at the
  typical corner, and their effect on the supply was estimated.
- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same GDS in
  `r28_signoff` and found no marker.
- The density rules were not run. The block is delivered without metal fill.
- Two mutants survive, a synchronizer stage and `pair_fits` without reset.
  `make mutant-proofs` proves that no port shows them.
- The sign-off's `rtl` check judges some of the 19,509 compare points over
  random cycles only, between 75 and 184 from run to run.
- The test die of `make handoff-chip` is lightly loaded, has no chip grid
  and places the block unrotated, so a crowded chip is not tried.
- Almost every clock gate drives its registers through one leaf of the tree,
  because the kit's only gate with a test enable has a single drive
  strength.

## Earlier releases

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 2.0 | 166.7 MHz | `81cbf40` | `runs/r29_release.rst` | `make release-2.0` |
| 1.3 | 140 MHz | `7b7852d` | `runs/r24_release.rst` | `make release-1.3` |
| 1.2 | 140 MHz | `ed04c20` | `runs/r19_release.rst` | `make release-1.2` |
| 1.1 | 140 MHz | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | 140 MHz | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Release 2.0 is the layout that release 2.1 keeps. Release 1.3 stays the
140 MHz grade: release 1.2's layout with one change of function, settings
with a zero width or height acting as `enable` 0, made in metal only on 18
spare cells. Each target rebuilds that release's layout from its commit into
`build/release-N` (it needs the clone's history, `git fetch --unshallow` in a
shallow one); `make release-1.3` rebuilds release 1.2's first and patches it.
`make signoff` in that folder rebuilds all of it. `make signoff` here rebuilds
release 2.0's layout and hand-off views for the comparison.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis of the RTL and the full layout
flow through global placement with its checks, the equivalence proof of the
placed netlist, early sign-off on the placed DEF, the floorplan and scan
check with its self-test, and the listed miss of the bench (`make
bench-misses`, which passes while the fault of review row T5 is there).
`.ci/run` calls it from a clean checkout, in about 4 minutes (253 s on commit `e770ce0`).

`make layout` (or `make eco`) runs the full flow from the RTL through the
ECO stage to the final DEF, netlist and GDS. `make signoff` runs everything
from a clean checkout: that layout, release 2.0's layout and hand-off views,
the whole sign-off, the project's own checks (`make check-own`), the
hand-off views with the abstract routed in a test die (`make handoff`), and
the comparison with release 2.0 (`make check-release-2.0`). It took
21.9 minutes on 8 cores (`r34_release`). `make paths-place`, `make
paths-cts` and `make paths-final` write the worst path of each class, and
`make eco-correlation`, after a whole sign-off, compares the ECO stage's
extraction with the sign-off's. `make check-own-selftest`, `make
handoff-selftest`, `make paths-selftest`, `make check-floorplan-selftest`,
`make check-release-2.0-selftest` and `make eco-correlation-selftest` show
each own check failing on a bad input. The release run is `signoff run
signoff/cheju_mc.toml --release` after `make signoff`.

`build/` holds every result and is never committed; link it to a cache folder
if you like. Every stage is redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the IHP SG13G2 platform, Verilator, Yosys with SymbiYosys, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench and mutant proofs |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, path-class and hand-off scripts |
| `signoff/` | sign-off configuration, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the pictures, power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
