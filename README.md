# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells, in two speed grades of the
same function, pins and outline: 166.7 MHz (releases 2.1 and 2.0) and
140 MHz (release 1.3).

This is release 2.2 of the 166.7 MHz grade, commit `f06e06d`. It is release 2.0's
routed layout with one change of function made in metal only, on seven of
its spare cells: every frame now runs on the copy of the settings that
allowed its start. Releases 1.3, 2.0 and 2.1 could start a frame on one copy
and run it on the next, when a hand-over landed on the edge at which
`node_ready` was set for the frame's first beat or on the edge at which that
beat was taken. A zero width then stopped the fill links and hung the block,
and a zero height or a cleared `enable` could start a frame (review row T5).
The fix stops frame starts while a hand-over is pending and lands the copy
one core cycle later, from a third stage of the hand-over request on a spare
flop. Release 2.0's base layers, Metal1, Metal5 and every layer above are
unchanged; six masks, Via1 to Metal4, are new (`runs/r35_metal.rst`).
Release 1.3, the 140 MHz grade, keeps the fault.

The whole sign-off of the fixed layout against the patched RTL
(`signoff run signoff/cheju_mc_eco.toml --record`) gave SIGNOFF PASS with the
period goal of 6.0 ns and the power goal of 88 mW, in both modes at the slow,
typical and fast corners (`runs/r37_signoff.rst`). From a clean checkout of `f06e06d`, `make
signoff` passed with both sign-offs, the project's own checks and the
hand-off views, and the release sign-off (`signoff run
signoff/cheju_mc_eco.toml --release`) gave SIGNOFF PASS with nothing open
(`runs/r38_release.rst`).

![Routed layout of release 2.2, the cells that the fix uses in red](runs/r35_metal/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 6.0 ns (goal `period_ns`), setup uncertainty 0.21 ns | setup WNS +0.208 ns; the fix's endpoints +1.38 ns | r37_signoff, r35_metal |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.123 ns fast; every changed net +0.227 ns or more at fast | r37_signoff, r35_metal |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r37_signoff |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r37_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, unchanged from release 2.0 | r37_signoff |
| workload power | at most 88 mW (goal `power_mw`) | 85.40 mW | r37_signoff |
| idle power | at most 15% of the workload's standard-cell power | 2.6% | `make check-power-idle`, r37_signoff |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | r37_signoff |
| metal-only change | 0 cells added, removed, moved or resized; changed nets below Metal5 | 0, 0, 0, 0; 19 nets rerouted on Metal2 to Metal4, 2,796 um | frozen check in r37_signoff, r35_metal |
| masks | only metal and via layers below Metal5 differ | Via1, Metal2, Via2, Metal3, Via3, Metal4 | `make check-masks`, r35_metal |
| pins, pin order, outline, base layers | release 2.0's | 0 changes | frozen check in r37_signoff |
| frame-start rule (review T5) | every frame runs on the copy that allowed its start | 160 race cases and the waits pass; 82 of them fail on release 2.1's RTL | r36_bench |
| spare cells | every cell within 280 um of a cluster | 558 in 31 clusters, farthest cell 269 um; 7 used | `make check-spares` |
| static IR drop | 3% per rail | 0.125% (1.51 mV) on the worse rail | r37_signoff |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main rules), LVS clean, no antenna fault | r37_signoff |
| bench on RTL and netlists | every run passes | 12 of 12 on the patched RTL, its synthesized and routed netlists | r37_signoff |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (15, 21 and 24 proved to change no output), 20 of 20 | r37_signoff, `make mutant-proofs` |
| planted review faults | each caught | 14 of 14 | r37_signoff |
| coverage | 90% lines and branches | 100% and 100% | r37_signoff |
| scan shift | every chain flushes | 9 of 9 at the traced lengths, chain 2 one flop longer | `make check-scan`, `make check-scan-lengths` |
| reset | no control output unknown | none unknown | `make check-reset-x` |

The figures come from `r37_signoff` on commit `cfb89d1` (final DEF
`abbabe9b...`), and `runs/signoff.csv` holds them under `cheju_mc_eco`.
The release run `r38_release` rebuilt the same DEF from a clean checkout of `f06e06d` and its sign-off matched these figures.The SRAM figures rest on the kit's Liberty models, whose fast
view is characterised at -55 C against the cells' -40 C.

## What changed since release 2.1, and why

- Specification first (`doc/interface.rst`, Frame starts and settings;
  `doc/plan.rst`, Settings): every frame starts and runs on exactly one
  pending copy, the one that allowed its start; frame starts stop while a
  hand-over is pending; the copy lands at the fourth core edge after the
  update, whatever the node link does, and a waiting start is taken two edges
  later. A hand-over now takes at most 5 core cycles (4 before).
- RTL patch (`eco/rtl.patch`, applied to a copy by `make eco-copy`): a third
  stage of the hand-over request loads the copy and the acknowledge;
  `frame_start_allowed` reads the raw `handover_pending`, and the wake-up
  reads either. Release 2.0's `rtl/` stays as it is.
- Metal-only fix (`make metal`, `runs/r35_metal.rst`): seven spares of
  clusters 11, 12 and 21 and one pin each on five cells; the spare flop on
  the synchronizer's own ungated leaf and reset, on scan chain 2. The plan's
  first form, a hold on `node_ready` and `could_start`, failed the mask
  comparison, because two nets it must rewire run on Metal5, and left no
  timing to reach the copy bits beside the node FIFO (review row E5).
- Bench patch (`eco/bench.patch`, `runs/r36_bench.rst`): 160 frame starts
  raced against hand-overs of a zero width, a zero height, both, `enable` 0
  and a new phase, at every edge 1 to 8, after a gap and back to back, in
  operation and test mode; waits with `node_ready` high; hand-overs from
  sleep after both resets and after a core reset alone. Changed expectations
  are listed with their sentences in `tb/README.rst`.
- Sign-off: `signoff/cheju_mc_eco.toml` (limits in the locked
  `signoff/cheju_mc_eco.limits.toml`) signs off the fixed layout against the
  patched copy, with `[frozen]` on release 2.0's final DEF and three new
  planted faults (`eco/faults`). `signoff/cheju_mc.toml` still signs off
  release 2.0's layout. `make metal-timing` times the fix on its own
  extraction with the plan's extraction fix, which `make eco-correlation`
  now finds within 0.018 ns of the sign-off's near the worst paths.
- Own checks: the spare, clock-tree, scan-length and hand-off checks accept
  the fix's flop and nothing else; `make mutant-proofs` proves mutant 15 of
  the new draw.
- Review rows E1 to E5 and the fix of T5 (`doc/design_review.rst`);
  integration notes for release 2.2 (`doc/integration.rst`).

## Status

Closed: the frame-start race (review row T5) in release 2.2, in metal only,
with its specification, RTL patch, bench patch, ECO sign-off, own checks,
records and hand-off views. Release 1.3, the 140 MHz grade, keeps the fault;
a chip on release 1.3 must update the settings only between frames.

Open: nothing in either sign-off, so there is no `signoff/pending`.
`make bench-misses` still runs the unpatched bench's edge-4 case on release
2.0's RTL, as the listed miss of the unpatched design.

Left out or weak, with the reason:

- The sign-off counts mutant 15 of the patched RTL's draw as a survivor (27
  of 30, bar 26). No input can show it; `make mutant-proofs` proves that.
- The late synchronizer edge (request at edge 3, landing at edge 5) is not
  simulated, and a start offered to a block that the hand-over woke is
  checked only at edges 4 and 6.
- The fix adds one core cycle to every hand-over, where the plan's first
  form added it only near a frame start.
- 196 of the 214 inputs have no antenna diode inside the block (review row
  T6); the chip must add one or reach those pins from above.
- The worst setup paths (+0.21 ns) run from the fill valids into their
  units' clock-gate enables (review row S2).
- The whole and the release sign-off leave out the kit's extra DRC rules and
  the density rules, as the command does above 10,000 cells; the block is
  delivered without metal fill.
- The sign-off's `rtl` check judges 186 of 19,512 compare points over random
  cycles only.
- The decaps' effect on the supply was estimated, and the test die of `make
  handoff-chip` is lightly loaded.

## Earlier releases

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 2.1 | 166.7 MHz | `e770ce0` | `runs/r34_release.rst` | `make release-2.0` (the same layout); its bench is `tb/` and its sign-off `signoff/cheju_mc.toml` |
| 2.0 | 166.7 MHz | `81cbf40` | `runs/r29_release.rst` | `make release-2.0` (also `make layout` here) |
| 1.3 | 140 MHz | `7b7852d` | `runs/r24_release.rst` | `make release-1.3` |
| 1.2 | 140 MHz | `ed04c20` | `runs/r19_release.rst` | `make release-1.2` |
| 1.1 | 140 MHz | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | 140 MHz | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Release 2.1 kept release 2.0's layout and views and changed only the bench,
checks and records; release 2.0 is the layout that release 2.2 fixes, and
`make layout` rebuilds it in place. Release 1.3 stays the 140 MHz grade:
release 1.2's layout with the zero-size rule made in metal only, and it
keeps the frame-start fault. Each `make release-N` target rebuilds that
release's layout from its commit into `build/release-N` (it needs the
clone's history, `git fetch --unshallow` in a shallow one); `make signoff`
in that folder rebuilds all of it.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks on release 2.0's RTL (`signoff/cheju_mc.toml`) and on the
patched copy of release 2.2 (`signoff/cheju_mc_eco.toml`, after `make
eco-copy` and `make eco-faults`), the three mutant proofs, synthesis of the
RTL and the full layout flow through global placement with its checks, the
equivalence proof of the placed netlist, early sign-off on the placed DEF,
the floorplan and scan check with its self-test, and the listed miss of the
unpatched bench (`make bench-misses`, which passes while release 2.0's RTL
has the fault of review row T5). `.ci/run` calls it from a clean checkout.
It passed in 722 s on commit `f06e06d`.

`make layout` (or `make eco`) runs the full flow from the RTL through the
ECO stage to release 2.0's final DEF, netlist and GDS, and `make metal`
makes release 2.2's metal-only fix on it. `make signoff` runs everything
from a clean checkout: both layouts, release 2.0's layout rebuilt from its
commit, the synthesis of the patched copy, both whole sign-offs, the
project's own checks on the fixed layout (`make check-own`, masks included),
the fix's timing (`make metal-timing`), the extraction comparison (`make
eco-correlation`), the hand-off views with the abstract routed in a test die
(`make handoff`), the comparison of release 2.0's layout with its commit's
(`make check-release-2.0`) and the list of views that differ from release
2.0's (`make handoff-release-2.0`). It took 56.9 minutes on 8 cores from a clean checkout (`r38_release`). `make paths-place`, `make
paths-cts` and `make paths-final` write the worst path of each class. `make
check-own-selftest`, `make handoff-selftest`, `make paths-selftest`, `make
check-floorplan-selftest`, `make check-release-2.0-selftest`, `make
mutant-proofs-selftest` and `make eco-correlation-selftest` show each own
check failing on a bad input. The release run is `signoff run
signoff/cheju_mc_eco.toml --release` after `make signoff`.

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
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, metal-only fix, path-class and hand-off scripts |
| `signoff/` | sign-off configuration, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the pictures, power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `eco/` | release 2.2's RTL and bench patches, its design file and the planted faults that its patched RTL needs |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
