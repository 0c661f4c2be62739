# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells.

This repository releases two parts of one design, the same RTL and function.
Release 4.1 mends two races between the memory self-test and a core reset
alone, writes the hand-off's timing models and SPEF of each corner on the
sign-off's scaled wires, and lays both parts out again in their outlines,
with every pin in its place and order. Release 4.0 added the at-speed
March C- self-test of the eight SRAMs through their own BIST inputs, started
and read on three test pins (`mbist_start`, `mbist_done`, `mbist_fail`).

- **Full part** (`PART=full`, the default): the specification's outline
  (1,935.6 x 1,303.8 um) with release 3.0's pins and the three test pins,
  one layout signed off at 6.0 ns (166.7 MHz, `signoff/cheju_mc.toml`) and
  at 7.142 ns (`signoff/cheju_mc_140.toml`).
- **Compact part** (`PART=compact`): release 3.1's outline (1,794.24 x
  1,194.48 um, 85% of the full die) with release 3.1's pins and the three
  test pins, signed off at the specification's 7.142 ns only
  (`signoff/cheju_mc_compact.toml`).

The figures below come from `runs/r54_release.rst`: `make signoff
SIGNOFF_FLAGS=--release` on clean checkouts of commit `55e9fcd`, with an
empty HOME, its full half and its compact half (`make PART=compact signoff`)
run side by side on two clones, rebuilt both layouts byte for byte and gave
SIGNOFF PASS with the release bars and nothing open for `cheju_mc`,
`cheju_mc_140` and `cheju_mc_compact`, and passed every own check and both
hand-offs. Then `make signoff SIGNOFF_FLAGS=--release` ran as one command
to its end on a clean checkout of `683575e`, whose sign-off inputs are
`55e9fcd`'s, and passed in 110.5 minutes with the same layouts, byte for
byte, and the same figures. Later commits add documents and records only. `runs/signoff.csv` holds the
figures from record runs of the same layouts.

![Routed layout of release 4.1's compact part: previous window's collars red, next window's orange, sequencer and ring side blue, input diodes green](runs/r54_release/layout_compact.png)

## Targets and results

| target | specification | 4.1 compact, 7.142 ns | 4.1 full at 6.0 ns (`cheju_mc`) | 4.1 full at 7.142 ns (`cheju_mc_140`) | run |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | period goal, setup uncertainty 0.21 ns | setup WNS +0.940 ns | +0.112 ns | +1.254 ns | r54_release |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.081 ns | +0.128 ns | +0.128 ns | r54 |
| ring clock, self-test pins | 40 ns; `mbist_*` 16 ns in `func` | met | met | met | r54 |
| modes | functional and scan shift at 25 MHz | both at three corners | both | both | r54 |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring and self-test 16 ns | met | met | met | r54 |
| die area | compact: at most 2,145,000 um2; full: the 54% start | 2,143,184 um2 | 2,523,697 um2 | the same | r54 |
| cells | at most 62,000 planned | 25,299 synthesized | 25,378 | the same | r54 |
| workload power | 71.0 mW (compact), 88 mW at 6.0 ns, 74 mW at 7.142 ns | 69.60 mW (4.0: 70.75) | 86.53 mW (4.0: 85.47) | 72.72 mW (4.0: 71.84) | r54 |
| idle power | at most 15% of the workload's standard-cell power | 2.3% | 2.6% | 2.7% | `make check-power-idle` |
| clock-pin slew | 150 ps at the typical corner | 95.8 ps | 58.0 ps | 58.0 ps | r54 |
| self-test run | power, drop 3%, current density at the fast corner | 53.3 mW, drop 0.083%, worst supply ratio 0.170 | 66.5 mW, 0.098%, 0.218 | | `make check-em` |
| self-test time | a whole March C- run of the eight SRAMs | 110.1 us at most (15,381 core and 5 ring cycles) | 92.5 us at most | 110.1 us | `test=mbist` |
| self-test faults | every class in every SRAM | 40 of 40 found on RTL and both netlists | 40 of 40 | 40 of 40 | r54 |
| self-test against a core reset alone | a start seen before the reset starts no run; a done carries its run's fail | 9 of 9 reset points and every place before the done, on RTL and both netlists | the same | the same | r54 |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | 1,865 | 1,865 | r54 |
| pins | each part keeps its release 3.x pins, order and outline | 3 test pins, 0 other changes | 3 test pins, 0 other changes | the same | frozen check |
| function | release 3.0's RTL with `mbist_start` at 0 | the same RTL | proved equal, BIST enables proved 0 | | `make rtl-equivalence` |
| antenna diodes | one at every input | 215 of 215 | 215 of 215 | | r54 |
| utilization, floorplan and final | compact 58 to 64% and at most 75%; full 49 to 56% | 63.4%, 72.0% | 53.6%, 61.8% | the same | `make check-utilization` |
| ECO extraction | within the 0.06 ns repair margin of the sign-off's | -0.017 ns (the ECO stage reads slower) | 0.054 ns near the worst | | `make eco-correlation` |
| spare cells | every cell within 280 um of a cluster | 450 in 25 clusters (275 um), none used | 558 in 31 (271 um), none used | | `make check-spares` |
| clock-tree taps | 0.45 +/- 0.15 ns after their `B_CLK` | 0.432 to 0.557 ns | 0.483 to 0.578 ns | | `make check-clock-tree` |
| supply current density, workload (fast corner) | kit's figure, 11 years at 105 C | worst Metal1 0.195 | worst 0.313 (Metal1) at 6.0 ns | | `make check-em` |
| signal average current | kit's figure at one charge a cycle | worst Via1 0.209 | worst 0.249 (Via1) | | `make check-signal-em` |
| reset | no control output unknown | none unknown | none unknown | | `make check-reset-x` |
| static IR drop | 3% per rail | 0.095% (1.14 mV) from its 150 feed points | 0.113% (1.36 mV) from its 162 | 0.095% | r54 |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main rules), LVS clean, no antenna fault | the same | the same | r54 |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL, synthesized and routed netlists | 12 of 12 | 12 of 12 | r54 |
| mutants | 26 of 30, 14 of 20 control (locked) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | r54 |
| planted review faults | each caught | 14 of 14 | 14 of 14 | 14 of 14 | r54 |
| coverage | 90% lines and branches | 100% and 99.8% | 100% and 99.8% | the same | r54 |
| scan shift | every chain flushes; flags at their places | 9 of 9 (777 to 778 flops, ring chain 137); 8 faulty runs read back | 9 of 9 (the same lengths); 8 of 8 | | `make check-scan` |
| hand-off views | each corner's SPEF and models on that corner's scaled wires | 1.12, 1.0, 0.88 on 34,955 nets | the same on 37,016 nets | | `make handoff` |

`runs/signoff.csv` holds the sign-off's figures under `cheju_mc_compact`,
`cheju_mc` and `cheju_mc_140`. The SRAM figures rest on the kit's Liberty
models, whose fast view is characterised at -55 C against the cells' -40 C.

## What changed since release 4.0, and why

- Self-test start (`doc/interface.rst`, Memory self-test): a core reset of
  one to three cycles just after `mbist_start` was sampled high ended
  before the request reached the core, which armed again on the old low
  request, so a run started and held the readies low while the start stayed
  high. The ring side now samples and arms the start and raises the request
  in flops that a reset of either domain clears.
- Self-test result: a core reset just before the done of a failing run
  cleared the core's fail while the done was already crossing, so
  `mbist_done` could rise with `mbist_fail` 0. The core now gives a pass and
  a fail level, at most one high, each through its own synchronizer. The
  settings hand-over, the block's other crossing, is reset with both domains
  only and needed no change.
- Testbench: `test=mbist` sweeps a short core reset over the edges after
  the start is sampled and `test=mbist_faults` a one-cycle reset over the
  last two ring cycles before a faulted run's done; both fail on release
  4.0's RTL. `test=ring_reset` also runs a ring reset with `test_mode` at 1,
  for a mutant of the reset bypass that had survived.
- Hand-off: each corner's SPEF is the nominal extraction with the kit's
  rules scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast), as the sign-off
  scales its own, and each corner's func and shift models are timed on it;
  the read-back checks fail on an unscaled corner.
- Layout: both parts laid out anew. The compact part's tree came out 0.65
  mW over its goal in the new placement, and its leaves now aim at 150 ps
  of clock slew at the slow corner (about 100 ps at the typical one, where
  the sign-off allows 150 ps), which took it to 69.60 mW
  (`flow/config_compact.mk`).
- Build: `make signoff` passed `PART=compact` down to release 3.1's own
  make, which then built nothing, so release 4.0's `make signoff` stopped
  at the compact part from a clean checkout. Each release's make now starts
  from its own default part.
- Documents: the node link's run-ahead and the frame-start wait, the
  wake-up latency, the hand-over's late case, the phase, the self-test's
  start after either reset and its races with a core reset at the end of a
  run, and the reset bypass in `test_mode` (`doc/interface.rst`).

## Status

Closed: the two self-test mends with their bench cases, the proof against
release 3.0, the hand-off's scaled corner views with their check, both
layouts, the three release runs and the own checks of both parts and both
hand-offs from clean checkouts of `55e9fcd`, run as `make signoff`'s two
halves side by side, and `make signoff SIGNOFF_FLAGS=--release` as one
command to its end on a clean checkout of `683575e` (same sign-off inputs),
which passed in 110.5 minutes (`runs/r54_release.rst`). Nothing of release
4.1 is open. `make
ci` passed on a clean clone of `55e9fcd` with an empty HOME in
21.9 minutes, with the clean `make signoff` sharing the machine. No
locked limit was found to misstate the requirements, and there is no
`signoff/pending`.

Not met, weak or left out, with the reason:

- A self-test request made while a quad in the block waits for a strip
  never starts a run: the fill readies are held low from the request, so
  the quad cannot finish and the pipeline never empties. Lowering the start
  frees the block, and the frame then completes correctly (seen in a scratch
  case, not a bench case). The chip must start the test between frames
  (`doc/interface.rst`, `doc/integration.rst`).
- The test covers the logical backgrounds and address order only. The
  datasheet's scrambling (Y address inverted, sub-arrays mirrored) was not
  checked against the macro's layout, so coupling between physical
  neighbours is not known to be covered. Port A's read, port B's write, the
  byte masks, retention, the SRAMs' functional inputs and the macro's
  selection between them and the BIST inputs are not tested.
- The bench's core reset after the start is made with the sampling edge on
  a falling core edge only, and a ring reset in that window is not made
  (`tb/README.rst`, Known misses).
- The compact part's tree moves by a few tenths of a milliwatt from one
  placement to the next; the slew aim gives it 1.4 mW of margin where
  release 4.0 had 0.25 mW. The full part's tree drew 0.72 mW more than in
  release 4.0 for the same reason, within its goal.
- The layout tool's extraction, which the ECO stage and the hand-off use,
  and the sign-off's take the same rules file but split ground and
  coupling capacitance differently: about 3.5% more capacitance in total on
  the layout tool's, and on long scan hops up to 0.054 ns less delay. The
  ECO stage's setup margin was raised from 0.04 to 0.06 ns to cover it,
  and the hand-off's SPEF files are the layout tool's extraction scaled,
  not the sign-off's.
- The full part's global route ends 30 tracks over the router's adjusted
  capacity on 29 edges at the channel mouths, all with free tracks;
  detailed routing leaves no marker.
- The self-test's line in the power breakdown includes the clock-tree
  cells whose nearest register is a self-test register; its own cells draw
  about 0.12 mW.
- The record bits and flags are read back through the chains by the
  project's check, not by the sign-off, which does not trace chains.
- Mutants: the never-reset `u_interpolator.pair_fits` survives as before
  (27), and the sign-off proved 3 others equivalent.
- The current-density checks judge the kit's 105 C figures; the 125 C
  figures are our estimate and are not judged. The kit gives no RMS or peak
  figure, so self-heating is not checked.
- Density: neither part is delivered with fill, and the chip's fill must
  meet the minimums (`doc/integration.rst`, Fill and density); the density
  analyses of release 3.2 were not repeated on the new GDS files.
- `make extra-drc` (the kit's whole rule set, over an hour) was not run on
  the new layouts; on releases 3.0 and 3.1 it found 6 markers of M2.c1
  inside the kit's SRAM row decoder and none in the block's own shapes.
- Release 1.3 keeps the frame-start fault (review row T5); a chip on
  release 1.3 must update the settings only between frames.

## Releases and how to rebuild them

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 4.1 | both parts, the self-test against a core reset alone | `55e9fcd` (sign-off inputs) | `runs/r54_release.rst` | `make layout`, `make layout-compact` in this checkout (final DEFs `5f72996a...`, `0bde7ec9...`) |
| 4.0 | both parts, with the memory self-test | `ba8f10e` (sign-off inputs) | `runs/r51_bist_trial.rst`, `runs/r52_bist_bench.rst`, `runs/r53_signoff.rst`, `runs/r54_release.rst` | `make layout`, `make release-3.1` and `make PART=compact signoff` in its checkout (final DEFs `983fd9ca...`, `69c64589...`) |
| 3.2 | both parts, analyses only | `f052d36` | `runs/r46_current_density.rst`, `runs/r47_density.rst`, `runs/r49_density_flow.rst`, `runs/r50_release.rst` | `make signoff`; `make density`, `make density-filled`, `make density-filled-flow` per part |
| 3.1 | compact, 140 MHz | `01f9639` | `runs/r43_compact_signoff.rst`, `runs/r45_release.rst` | `make release-3.1` (final DEF `d53aae2b...`) |
| 3.0 | full outline, 166.7 and 140 MHz | `5ac0930` | `runs/r40_signoff.rst` | `make release-3.0` (final DEF `238a4915...`) |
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
`make signoff` in that folder rebuilds all of it. Releases 3.0 and 3.1
were rebuilt byte for byte on this machine, since each part of release 4.1
is checked against their pins.

## Build and test

The test command is

    make ci

which runs the two parts side by side. For the full part it proves the RTL,
with `mbist_start` at 0, equal to release 3.0's and the self-test idle, and
shows that proof failing on the frame-start race and on a request from a
low start (`make rtl-equivalence`, its self-test), runs the sign-off command's lock,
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
everything from a clean checkout: the full part's layout, release 3.0's
layout rebuilt from its commit for the frozen check, both whole sign-offs of the
full part, its own checks at both clocks (`make check-own`), the extraction
comparison (`make eco-correlation`) and its hand-off views with the abstract
routed in a test die (`make handoff`), and then the same for the compact
part: its layout, release 3.1's layout rebuilt from its commit, its whole
sign-off, own checks, extraction comparison and hand-off in
`build/compact/handoff`. `SIGNOFF_FLAGS=--release` gives each whole sign-off
the release bars.
Each part's own checks include `make check-em` (the sign-off's power and drop
steps at the fast corner, `signoff/cheju_mc_em.toml` or
`signoff/cheju_mc_compact_em.toml`, then every supply segment and via against
the kit's figure, once for the workload and once for the self-test run,
`signoff/cheju_mc_bist_em.toml` or `signoff/cheju_mc_compact_bist_em.toml`) and `make check-signal-em`, and `make signoff` runs their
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
