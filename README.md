# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells.

This is release 3.0, commit `5ac0930`, the release for new chips at either
clock: one layout, netlist and GDS signed off at 6.0 ns (166.7 MHz,
`signoff/cheju_mc.toml`) and at the specification's 7.142 ns (140 MHz,
`signoff/cheju_mc_140.toml`). It is laid out anew inside release 2.2's pins,
pin order and outline, with release 2.2's function in the RTL: every frame
runs on the copy of the settings that allowed its start (review row T5),
which release 2.2 made in metal only and release 1.3 lacks. `make
rtl-equivalence` proves the RTL equal to release 2.2's patched RTL. Every
input now has an antenna diode next to its pin (review row T6), and the ECO
stage repairs on an extraction that matches the sign-off's (review row T3).

The whole sign-off of both configurations (`signoff run
signoff/cheju_mc.toml --record` and `signoff run signoff/cheju_mc_140.toml
--record`) gave SIGNOFF PASS in both modes at the slow, typical and fast
corners, with the goals of 6.0 ns and 88 mW, and of 7.142 ns and 74 mW
(`runs/r40_signoff.rst`). From a clean checkout of `5ac0930` with an empty HOME, `make signoff` passed in 69.5 minutes (final DEF byte for byte the same), and `signoff run signoff/cheju_mc.toml --release` and `signoff run signoff/cheju_mc_140.toml --release` each gave SIGNOFF PASS, 32 checks, nothing open. `.ci/run` passed on a clean clone of `5ac0930` in 18.7 minutes.

![Routed layout of release 3.0, the input diodes in red and the spare clusters in green](runs/r40_signoff/layout.png)

## Targets and results

| target | specification | 6.0 ns (`cheju_mc`) | 7.142 ns (`cheju_mc_140`) | run |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | period goal, setup uncertainty 0.21 ns | setup WNS +0.064 ns | setup WNS +1.206 ns | r40_signoff |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.128 ns | +0.128 ns | r40_signoff |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | met | r40_signoff |
| modes | functional and scan shift at 25 MHz | both at three corners | both at three corners | r40_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met | met | r40_signoff |
| workload power | goal `power_mw`: 88 mW at 6.0 ns, 74 mW at 7.142 ns | 85.61 mW | 71.94 mW | r40_signoff |
| idle power | at most 15% of the workload's standard-cell power | 2.3% | 2.4% | `make check-power-idle`, `make check-power-idle-140` |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | 1,865 | r40_signoff |
| pins, pin order, outline | release 2.2's | 0 changes | 0 changes | frozen check in r40_signoff |
| function | release 2.2's patched RTL | proved equal | | `make rtl-equivalence` |
| frame-start rule (review T5) | every frame runs on the copy that allowed its start | 160 races of release 2.2 and 152 new cases pass; 27 of the 120 new selections fail on release 2.1's RTL | all runs pass | r39_bench |
| antenna diodes (review T6) | one at every input | 214 of 214, within 31 um of their pins; test die 0 antenna faults | | `make handoff-chip`, r40_signoff |
| ECO extraction (review T3) | within the 0.04 ns repair margin of the sign-off's | 0.017 ns at most near the worst | | `make eco-correlation`, r40_signoff |
| spare cells | every cell within 280 um of a cluster | 558 in 31 clusters, none used | | `make check-spares` |
| clock-tree taps | 0.45 +/- 0.15 ns after their `B_CLK` | 0.473 to 0.534 ns | | `make check-clock-tree` |
| static IR drop | 3% per rail | 0.132% (1.58 mV) on the worse rail | the same | r40_signoff |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main rules), LVS clean, no antenna fault | the same | r40_signoff |
| kit's extra DRC rules | run once | 6 markers of M2.c1, all inside the kit's SRAM row decoder | | `make extra-drc`, r40_signoff |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL, synthesized and routed netlists | 12 of 12 | r40_signoff |
| mutants | 26 of 30, 14 of 20 control (locked); 28 of 30 asked | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | r40_signoff, `make mutant-proofs` |
| planted review faults | each caught | 14 of 14 | 14 of 14 | r40_signoff |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | r40_signoff |
| scan shift | every chain flushes | 9 of 9 (691 or 692 flops, ring chain 125) | | `make check-scan` |
| reset | no control output unknown | none unknown | | `make check-reset-x` |

The figures come from `r40_signoff` on commit `0025c17` (final DEF
`238a4915...`), and `runs/signoff.csv` holds them under `cheju_mc` and
`cheju_mc_140`. The SRAM figures rest on the kit's Liberty
models, whose fast view is characterised at -55 C against the cells' -40 C.

## What changed since release 2.2, and why

- RTL: release 2.2's RTL patch is in `rtl/` as it stood, the hand-over
  request's third stage landing the copy and the acknowledge, frame starts
  stopped while a hand-over is pending, and the wake-up on either. `make
  rtl-equivalence` proves it equal to release 2.2's commit's RTL with its
  patch, and fails on a copy with the race put back. The specification
  (`doc/interface.rst`, `doc/plan.rst` Settings) describes it as the design.
- Bench: release 2.2's bench patch is in `tb/`, and the bench gains 152
  cases where release 2.2 was weak: frame starts offered at edges 1 to 8 to a
  block that the hand-over woke, races against the last quad of a
  multi-quad frame with a zero width and with `enable` 0, and the late
  synchronizer edge, made at the ports (`runs/r39_bench.rst`). 27 of the 120
  new selections fail on release 2.1's RTL.
- Layout: new at 6.0 ns from the RTL, with the plan's floorplan, grid,
  clock tree with the taps 0.45 ns after their SRAM's `B_CLK`, scan, spares
  and decaps. An antenna diode sits in the core's edge next to every input
  pin, fixed before global routing (`flow/input_diodes.tcl`); the ECO stage
  extracts with the LEF's via resistance, scales the capacitance per corner
  as the sign-off does, reads the port budgets again on the routed tree and
  repairs with a 0.04 ns margin (`flow/eco.tcl`, `doc/plan.rst`).
- Sign-off: `signoff/cheju_mc.toml` signs off the new layout at 6.0 ns, with
  `[frozen]` on release 2.2's rebuilt final DEF for pins, pin order and
  outline. `signoff/cheju_mc_140.toml`, with the locked
  `signoff/cheju_mc_140.limits.toml`, its own design file `design_140.json`
  and constraints `constraints/cheju_mc_140.sdc`, signs off the same layout
  at 7.142 ns with a 74 mW goal (review row N1). Release 2.2's three planted
  faults joined `tests/faults`.
- Release 2.2's machinery left the build (the patched copy, the metal stage,
  its configuration and limits, the comparisons with release 2.0 and the
  unpatched design's listed miss, review row N2); `make release-2.2`
  rebuilds it from its commit.
- Own checks and hand-off at both clocks: `make check-power-idle-140`, the
  constraints and power reports at 7.142 ns in the hand-off, `make
  handoff-chip` failing on any antenna fault at the block's pins, `make
  eco-correlation` failing beyond the repair margin, and `make extra-drc`
  for the kit's whole rule set.

## Status

Closed: release 3.0, one layout signed off at 6.0 ns and 7.142 ns, with
release 2.2's function in the RTL, a diode at every input and the ECO
stage's extraction fix; review rows T3, T5, T6, N1 and N2
(`doc/design_review.rst`). Release 1.3 keeps the frame-start fault; a chip
on release 1.3 must update the settings only between frames.

Open: nothing in either sign-off, so there is no `signoff/pending`. No
locked limit was found to misstate the requirements.

Not met, weak or left out, with the reason:

- Mutants: 28 of 30 were asked. The sign-off caught 28 of 30 at 6.0 ns and
  27 of 30 at 7.142 ns on the same RTL and bench, because its own proof of
  mutant 15 (pixel 1's x clamp bound) ends in some runs and not in others.
  Mutants 15, 21 and 24 change no output, which `make mutant-proofs`
  proves, so no case can catch them; a proved survivor still counts as one.
- The late synchronizer edge is made at the ports, by landing `ring_update`
  exactly on a core edge, and not by a force on the synchronizer, which the
  sign-off's bench may not reach and the netlists do not name. It is tried
  only with `test_mode` 0. The woken-block cases check less at edges 1, 7
  and 8, where the specification allows more than one outcome.
- `make extra-drc` fails on 6 markers of rule M2.c1 inside the kit's SRAM
  cell `RM_IHPSG13_2P_ROWDEC6`; the block's own shapes have none. The
  density rules were not run, and the block is delivered without fill.
- The worst setup paths (+0.064 ns at 6.0 ns) run from `fill_next_valid`
  into the fill unit's clock-gate enables and its ready register (review
  row S2); the RTL fallback was not tried.
- Global routing ends with 9 edges over capacity, which detailed routing
  clears with 0 markers.
- The sign-off's `rtl` check rests 186 of 19,512 compare points on random
  cycles only.
- The decaps' effect on the supply was estimated, and the test die of `make
  handoff-chip` has no rows or grid, so it shows that the pins are
  reachable, not that a crowded chip reaches them.

## Earlier releases

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 2.2 | 166.7 MHz | `f06e06d` | `runs/r38_release.rst` | `make release-2.2` (release 2.0's layout with the metal-only fix) |
| 2.1 | 166.7 MHz | `e770ce0` | `runs/r34_release.rst` | `make release-2.0` (the same layout); its bench and sign-off are in its commit |
| 2.0 | 166.7 MHz | `81cbf40` | `runs/r29_release.rst` | `make release-2.0` |
| 1.3 | 140 MHz | `7b7852d` | `runs/r24_release.rst` | `make release-1.3` |
| 1.2 | 140 MHz | `ed04c20` | `runs/r19_release.rst` | `make release-1.2` |
| 1.1 | 140 MHz | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | 140 MHz | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Release 2.2 fixed the frame-start race in metal on release 2.0's layout,
with seven spares and six new masks. Release 2.1 kept release 2.0's layout
and views and changed only the bench, checks and records. Release 1.3 is
release 1.2's layout with the zero-size rule made in metal only, and it
keeps the frame-start fault (review row T5): a chip on release 1.3 must
update the settings only between frames. Each `make release-N` target
rebuilds that release's layout from its commit into `build/release-N` (it
needs the clone's history, `git fetch --unshallow` in a shallow one), and
`make signoff` in that folder rebuilds all of it.

## Build and test

The test command is

    make ci

which proves the RTL equal to release 2.2's and shows that proof failing on
the race put back (`make rtl-equivalence`, its self-test), runs the sign-off
command's lock, design, bench, mutant, coverage and fault checks at 6.0 ns
(`signoff/cheju_mc.toml`) and at 7.142 ns (`signoff/cheju_mc_140.toml`), the
three mutant proofs, synthesis of the RTL and the full layout flow through
global placement with its checks, the equivalence proof of the placed
netlist, early sign-off on the placed DEF, and the floorplan and flow checks
with their self-tests. `.ci/run` calls it from a clean checkout.

`make layout` runs the full flow from the RTL through the ECO stage to the
final DEF, netlist and GDS. `make signoff` runs everything from a clean
checkout: the layout, release 2.2's layout rebuilt from its commit for the
frozen check, both whole sign-offs, the project's own checks at both clocks
(`make check-own`), the extraction comparison (`make eco-correlation`) and
the hand-off views with the abstract routed in a test die (`make handoff`).
`make paths-place`, `make paths-cts` and `make paths-final` write
the worst path of each class. `make check-own-selftest`, `make
handoff-selftest`, `make paths-selftest`, `make check-floorplan-selftest`,
`make mutant-proofs-selftest`, `make rtl-equivalence-selftest`, `make
extra-drc-selftest` and `make eco-correlation-selftest` show each own check
failing on a bad input. `make extra-drc` runs the kit's whole rule set once
(over an hour). The release runs are `signoff run signoff/cheju_mc.toml
--release` and `signoff run signoff/cheju_mc_140.toml --release` after `make
signoff`.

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
| `constraints/` | SDC for the modes `func` and `shift` and for the flow, at 6.0 ns and at 7.142 ns |
| `flow/` | floorplan, grid, pins, scan, placement, input diodes, clock tree, routing, ECO, path-class and hand-off scripts |
| `signoff/` | sign-off configurations at both clocks, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the pictures, power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
