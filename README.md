# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells.

This repository releases two parts of one design, the same RTL and function.
Release 3.2 adds current-density and metal-density analyses of both parts
(`runs/r46_current_density.rst`, `runs/r47_density.rst`,
`runs/r49_density_flow.rst`); neither layout changed, so the parts are still
releases 3.1 and 3.0 below. Its checks are commit `f052d36`, and the figures
of this README come from `r40_signoff`, `r43_compact_signoff`, `r46`, `r47`,
`r49` and `r50_release` on the same layouts.


- **Release 3.1, the compact part** (`PART=compact`): the part for new chips
  at 140 MHz that take its outline. A die of 1,794.24 x 1,194.48 um
  (2,143,184 um2, 85% of release 3.0's), laid out and signed off at the
  specification's 7.142 ns only (`signoff/cheju_mc_compact.toml`), with
  release 3.0's pin order. Its figures come from `r43_compact_signoff` on
  commit `d762a73` (final DEF `d53aae2b...`); the release commit is
  `01f9639`, which builds the same DEF.
- **Release 3.0, the full part**: the specification's outline (1,935.6 x
  1,303.8 um), one layout signed off at 6.0 ns (166.7 MHz,
  `signoff/cheju_mc.toml`) and at 7.142 ns (`signoff/cheju_mc_140.toml`), for
  chips at either clock or on release 2.2's or 1.3's outline. This checkout's
  `make layout` rebuilds release 3.0's final DEF byte for byte
  (`238a4915...`); its figures come from `r40_signoff` on commit `0025c17`.

From a clean checkout of `000336c` with an empty HOME, on an empty build
folder, `make signoff` passed in 80.9 minutes: both final DEFs byte for byte
(`238a4915...`, `d53aae2b...`), the three whole sign-offs with their records
(SIGNOFF PASS), both parts' own checks with the supply current-density check
and the signal screen and their self-tests, the extraction comparisons and
hand-offs. In the same checkout, moved on to `f052d36`, the three release
runs (`signoff run ... --release` of `cheju_mc`, `cheju_mc_140` and
`cheju_mc_compact`) each gave SIGNOFF PASS with nothing open
(`runs/r50_release.rst`; `r48_clean_signoff` did the same `make signoff` on
`25e60db`). The commits between `000336c` and `f052d36` add the flow-filled
density copy, which no sign-off reads. `.ci/run` passed on a clean clone of
`f052d36` with an empty HOME in 13.3 minutes. After `f052d36`, `7ccd8f2`
moves the two fill steps' shared lines into `scripts/fill_common.py` (the
flow-filled copy compares equal, `make fill-selftest` passed on the full
part), and `.ci/run` passed on a clean clone of it in 13.6 minutes; the
other commits change documents and records only.

![Routed layout of release 3.1, the compact part, with the input diodes in red and the spare clusters in green](runs/r43_compact_signoff/layout.png)

## Targets and results

| target | specification | 3.1 compact, 7.142 ns | 3.0 at 6.0 ns (`cheju_mc`) | 3.0 at 7.142 ns (`cheju_mc_140`) | run |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | period goal, setup uncertainty 0.21 ns | setup WNS +0.791 ns | +0.064 ns | +1.206 ns | r43_compact_signoff, r40_signoff |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.090 ns | +0.128 ns | +0.128 ns | r43, r40 |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | met | met | r43, r40 |
| modes | functional and scan shift at 25 MHz | both at three corners | both | both | r43, r40 |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met | met | met | r43, r40 |
| die area | compact: at most 2,145,000 um2; full: the 54% start | 2,143,184 um2 | 2,523,697 um2 | the same | r43, r40 |
| utilization, floorplan and final | compact 58 to 64% and at most 75%; full 49 to 56% | 60.9%, 69.1% | 51.6%, 58.9% | the same | `make check-utilization` |
| workload power | 71.0 mW (compact), 88 mW at 6.0 ns, 74 mW at 7.142 ns | 70.52 mW | 85.61 mW | 71.94 mW | r43, r40, r42_compact_power |
| idle power | at most 15% of the workload's standard-cell power | 2.0% | 2.3% | 2.4% | `make check-power-idle` |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | 1,865 | 1,865 | r43, r40 |
| pins | compact: release 3.0's order; full: release 2.2's pins, order, outline | pin order 0 changes | 0 changes | 0 changes | frozen check |
| function | release 2.2's patched RTL | the same RTL | proved equal | | `make rtl-equivalence` |
| antenna diodes | one at every input | 214 of 214; test die 0 antenna faults | 214 of 214; 0 faults | | `make handoff-chip` |
| ECO extraction | within the 0.04 ns repair margin of the sign-off's | 0.003 ns at most near the worst | 0.017 ns | | `make eco-correlation` |
| spare cells | every cell within 280 um of a cluster | 450 in 25 clusters (263 um), none used | 558 in 31, none used | | `make check-spares` |
| clock-tree taps | 0.45 +/- 0.15 ns after their `B_CLK` | 0.410 to 0.560 ns | 0.473 to 0.534 ns | | `make check-clock-tree` |
| static IR drop | 3% per rail | 0.105% (1.26 mV) from its own 150 feed points | 0.132% (1.58 mV) | the same | r43, r40 |
| supply current density (fast corner, 1.32 V) | kit's figure, 11 years at 105 C | worst 0.214 (Metal1), SRAM pins 0.014, block pins 0.020 | worst 0.230 at 6.0 ns, SRAM pins 0.019, block pins 0.016 | | r46, `make check-em` |
| signal average current | kit's figure at one charge a cycle | worst 0.148 (Via1), clocks 0.069 | worst 0.185, clocks 0.053 | | r46, `make check-signal-em` |
| metal density | no maximum; minimums after the chip's fill | no maximum fails; copy with the flow's fill: only TopMetal2's minimum (the chip's) fails; kit filler's copy misses Metal1 to TopMetal1 | the same; kit filler's copy misses Metal2 to TopMetal1 | | r47, r49, `make density`, `make density-filled-flow` |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main rules), LVS clean, no antenna fault | the same | the same | r43, r40 |
| kit's extra DRC rules | run once | 6 markers of M2.c1 inside the kit's SRAM row decoder, as in 3.0 (r44_compact_drc) | 6 markers of M2.c1 inside the kit's SRAM row decoder | | `make extra-drc` |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL, synthesized and routed netlists | 12 of 12 | 12 of 12 | r43, r40 |
| mutants | 26 of 30, 14 of 20 control (locked); 28 of 30 asked | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30 (28 in r45), 20 of 20 | r43, r40, r45, `make mutant-proofs` |
| planted review faults | each caught | 14 of 14 | 14 of 14 | 14 of 14 | r43, r40 |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | r43, r40 |
| scan shift | every chain flushes | 9 of 9 (691 or 692 flops, ring chain 125) | 9 of 9 | | `make check-scan` |
| reset | no control output unknown | none unknown | none unknown | | `make check-reset-x` |

`runs/signoff.csv` holds the sign-off's figures under `cheju_mc_compact`,
`cheju_mc` and `cheju_mc_140`. The SRAM figures rest on the kit's Liberty
models, whose fast view is characterised at -55 C against the cells' -40 C.

## What changed since release 3.0, and why

- Outline: the compact part's die is set by its area goal, 85% of release
  3.0's, instead of the 54% start, so its cells and SRAMs fill 60.9% of the
  core at the floorplan (`doc/plan.rst`, Compact part). The topology is the
  plan's. The channels between the SRAMs of a pair are 100 um with a 70 um
  lane in the middle that placement leaves to the router: with release 3.0's
  60 um the filters spilled into the channels' mouths and global routing
  ended 1,221 tracks over its adjusted capacity, and a wider channel without
  the lane drew the node FIFO in (`runs/r41_compact_floorplan.rst`).
- Pins: `scripts/compact_pins.py` packs release 3.0's pins, in their order
  along each edge, into the compact spine and band (`flow/pins_compact.tcl`,
  review row C2). Spare sites and supply feed points come from the compact
  part's routed trial (rows C2, C3); the chip's strap plan is six straps per
  net at a 190 um pitch (`doc/integration.rst`).
- Power: the clock tree places its buffers up to 300 um apart (14 to 19
  levels instead of 21 to 29) and the ECO stage keeps a hold margin of
  0.05 ns, which took the compact layout from 71.37 to 70.52 mW
  (`runs/r42_compact_power.rst`, row C5).
- Build: `PART=compact` gives every target the compact part's flow
  configuration (`flow/config_compact.mk`), design file
  (`design_compact.json`), sign-off configuration, constraints
  (`constraints/cheju_mc_140.sdc`) and build folder (`build/compact`). Flow
  scripts shared by both parts take the channel, halo, lane, pin table,
  spare sites, tap offset and ECO hold margin from the configuration, with
  release 3.0's values in `flow/config.mk` (row C4). The sign-off tables
  that every configuration shares moved to `signoff/cheju_mc.common.toml`.
- Checks: the floorplan and utilization checks read each part's bands, die,
  channel and halo from its flow configuration, with self-test cases for the
  compact part (row C1).

## Status

Closed: current density of both parts' supply nets, SRAM and block supply
connections included, and an average-current screen of their clock and
heaviest signal nets, all within the kit's figures at the fast corner
(review rows M3 to M5); the kit's density rules run on both parts' GDS and
on two filled copies (rows M1, M2), with no maximum broken, and with the
flow's density fill every minimum met but TopMetal2's, which is the chip's;
`make signoff` from a clean checkout and the three release runs, SIGNOFF
PASS with nothing open. No layout changed.

Open: nothing of release 3.2. No locked limit was found to misstate the
requirements, and there is no `signoff/pending`.

Not met, weak or left out, with the reason:

- The compact part's power is 70.52 mW against 71.0 mW. Its clock tree
  moves by about 0.3 mW from one placement to the next (71.08 and 71.37 mW
  for the same floorplan without and with spares), so a new layout may need
  the margin. Other tree settings tried were worse (`runs/r42_compact_power.rst`).
- The compact part's worst setup paths (+0.791 ns) are the leaf setup's and
  lane steppers' carry chains; the fill valid's fan-out (review row S2) is
  fifth. Its worst hold (+0.090 ns) is an SRAM address at the fast corner,
  repaired to the ECO stage's 0.05 ns margin.
- Global routing of the compact part ends 1 track over its adjusted capacity
  on 1 edge with free tracks; detailed routing clears it with 0 violations.
- Mutants: 28 of 30 were asked, and every sign-off of the clean-checkout
  run caught 28 of 30, but release 3.0's record run caught 27 of 30 at
  7.142 ns: the sign-off's own proof of mutant 15 ends in some runs and not
  in others. Mutants 15, 21 and 24 change no output, which `make
  mutant-proofs` proves, so no case can catch them; a proved survivor still
  counts as one.
- The late synchronizer edge is made at the ports, by landing `ring_update`
  exactly on a core edge, and not by a force on the synchronizer, which the
  sign-off's bench may not reach and the netlists do not name. It is tried
  only with `test_mode` 0. The woken-block cases check less at edges 1, 7
  and 8, where the specification allows more than one outcome.
- `make extra-drc` fails on 6 markers of rule M2.c1 inside the kit's SRAM
  cell `RM_IHPSG13_2P_ROWDEC6` on both parts (`runs/r44_compact_drc.rst`,
  `runs/r40_signoff.rst`); the block's own shapes have none.
- Density: neither part is delivered with fill. A copy filled with the kit's
  filler off the SRAMs misses the minimums of Metal2 to Metal5 (die and
  800 um windows), TopMetal1 and, on the compact part, Metal1: its fixed
  grids bring the logic area to only 17 to 20% (`runs/r47_density.rst`).
  With the flow's density fill of 1 to 5 um shapes in place of its metal
  fill, both parts meet every minimum but TopMetal2's, with 0.7 points to
  spare on the compact part's Metal2 (35.65%) and 0.9 on its Metal5
  (`runs/r49_density_flow.rst`). That fill keeps 1.0 um from the block's
  shapes on the full part but needs 0.6 um on the compact part's Metal2 to
  Metal5, and its coupling to the block's wires is not in the sign-off's
  extraction, so its timing effect is not analyzed; the kit's extra rules
  did not run on the filled copies. The chip's fill must be at least as
  dense (`doc/integration.rst`, Fill and density).
- The current-density checks judge the kit's 105 C figures; the 125 C
  figures are our estimate (worst 0.46 of it) and are not judged. The kit
  gives no RMS or peak figure, so self-heating is not checked. The signal
  screen takes the whole net current through every segment and leaves out
  router patches and metal inside cells and SRAMs.
- Release 3.0's worst setup paths (+0.064 ns at 6.0 ns) run from
  `fill_next_valid` into the fill unit's clock-gate enables (review row S2);
  the RTL fallback was not tried.
- The sign-off's `rtl` check rests 187 of 19,512 compare points on random
  cycles only.
- The decaps' effect on the supply was estimated, and the test die of `make
  handoff-chip` has no rows or grid, so it shows that the pins are
  reachable, not that a crowded chip reaches them.
- Release 1.3 keeps the frame-start fault (review row T5); a chip on
  release 1.3 must update the settings only between frames.

## Releases and how to rebuild them

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 3.2 | both parts, analyses only | `f052d36` | `runs/r46_current_density.rst`, `runs/r47_density.rst`, `runs/r49_density_flow.rst`, `runs/r50_release.rst` | `make signoff`; `make density`, `make density-filled`, `make density-filled-flow` per part |
| 3.1 | compact, 140 MHz | `01f9639` | `runs/r43_compact_signoff.rst`, `runs/r45_release.rst` | `make layout-compact` in this checkout |
| 3.0 | full outline, 166.7 and 140 MHz | `5ac0930` | `runs/r40_signoff.rst` | `make layout` in this checkout (the same final DEF) |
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

which runs the two parts side by side. For the full part it proves the RTL
equal to release 2.2's and shows that proof failing on the race put back
(`make rtl-equivalence`, its self-test), runs the sign-off command's lock,
design, bench, mutant, coverage and fault checks at 6.0 ns
(`signoff/cheju_mc.toml`) and at 7.142 ns (`signoff/cheju_mc_140.toml`), the
three mutant proofs, synthesis and the layout flow through global placement
with its checks, the equivalence proof of the placed netlist, early sign-off
on the placed DEF, and the floorplan and flow checks with their self-tests.
For the compact part it runs the lock and design checks of
`signoff/cheju_mc_compact.toml`, its own synthesis and flow through global
placement, the equivalence proof, early sign-off and the floorplan check with
its self-test; its bench, mutants and faults repeat `cheju_mc_140`'s on the
same RTL, bench and clock, so they run in its whole sign-off. `.ci/run`
calls it from a clean checkout.

Every target runs on the full part unless `PART=compact` is given: `make
layout` runs the flow from the RTL through the ECO stage to the final DEF,
netlist and GDS, and `make layout-compact` (or `make PART=compact layout`)
does the same for the compact part in `build/compact`. `make signoff` runs
everything from a clean checkout: release 3.0's layout, release 2.2's layout
rebuilt from its commit for the frozen check, both whole sign-offs of the
full part, its own checks at both clocks (`make check-own`), the extraction
comparison (`make eco-correlation`) and its hand-off views with the abstract
routed in a test die (`make handoff`), and then the same for the compact
part: its layout, its whole sign-off, own checks, extraction comparison and
hand-off in `build/compact/handoff`.
Each part's own checks include `make check-em` (the sign-off's power and drop
steps at the fast corner, `signoff/cheju_mc_em.toml` or
`signoff/cheju_mc_compact_em.toml`, then every supply segment and via against
the kit's figure) and `make check-signal-em`, and `make signoff` runs their
self-tests; CI runs the same cases on miniature inputs, with the fill step's.
`make density`, `make density-filled` and `make density-filled-flow` run the
kit's density rules through the sign-off command on the GDS, on the copy of
`make fill-copy` (the kit's filler, 11 to 13 minutes) and on the copy of
`make fill-copy-flow` (the flow's density fill in place of that copy's metal
fill), about ten minutes each, and fail as the command does.
`make paths-place`, `make paths-cts` and `make paths-final` write
the worst path of each class. `make check-own-selftest`, `make
handoff-selftest`, `make paths-selftest`, `make check-floorplan-selftest`,
`make mutant-proofs-selftest`, `make rtl-equivalence-selftest`, `make
extra-drc-selftest`, `make eco-correlation-selftest`, `make fill-selftest`
and `make fill-flow-selftest` show each own check failing on a bad input. `make extra-drc` runs the kit's whole rule set once
(over an hour). Each of these takes `PART=compact`. The release runs are
`signoff run signoff/cheju_mc_compact.toml --release`, `signoff run
signoff/cheju_mc.toml --release` and `signoff run signoff/cheju_mc_140.toml
--release` after `make signoff`.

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
| `flow/` | the parts' flow settings (`config.mk`, `config_compact.mk`), their pin tables and spare sites; floorplan, grid, pins, scan, placement, input diodes, clock tree, routing, ECO, path-class and hand-off scripts |
| `signoff/` | sign-off configurations of both parts and clocks, the settings they share, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the pictures, power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
