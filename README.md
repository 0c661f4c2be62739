# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells.

This is release 1.3, release 1.2's layout with one change of function made
in metal only: settings with a zero width or height now act as `enable` 0,
where release 1.2 could stop until a core reset. The change uses 18 spare
cells of two clusters and new wiring on Via1 to Metal4; every cell, the base
layers, Metal1, Metal5 and the layers above, the pins and the outline are
release 1.2's. The release sign-off (`signoff run --release`) gave SIGNOFF
PASS on commit `7b7852d`, in both modes at the slow, typical and fast
corners, with nothing open, and the project's own checks passed
(`runs/r24_release.rst`).

![Routed layout, spare clusters in orange, the patch's spares in red](runs/r21_patch/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| metal-only change | release 1.2's base layers, every cell unchanged | 0 cells added, removed, resized or moved; 42 nets rerouted; base layers, Metal5, Via4 and above unchanged (frozen check) | r22_signoff, r21_patch |
| masks | Metal5, Via4, TopVia1 and TopMetal1 held | six new: Via1, Metal2, Via2, Metal3, Via3, Metal4; Metal1 and every other layer the same | r21_patch, `make check-masks` |
| patched paths | met at every corner | setup +4.116 ns slow, hold +0.235 ns fast | r21_patch, `make patch-timing` |
| workload power | at most 78 mW, spares and decaps included | 70.28 mW: standard cells 36.79 mW, SRAMs 33.49 mW | r22_signoff, goal |
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | setup WNS +0.730 ns | r22_signoff |
| hold, fast corner (1.32 V, -40 C) | uncertainty 0.05 ns, slack 0 or better | +0.085 ns | r22_signoff |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r22_signoff |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r22_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, port skew 0.309 ns (0.5 ns allowed) | r22_signoff |
| throughput, 128-quad workload | 1,100 pixels per kilocycle, bench cycle counts unchanged | 1,865 (17,563 cycles), as in release 1.2; every other bench run the same to the cycle | r22_signoff, r20_zero_size |
| zero-size settings | act as `enable` 0 | no frame starts, readies low, block asleep, next frame at the sleeping edge | r20_zero_size |
| size | about 31,000 cells | 23,145 synthesized from the new RTL; 33,029 placed cells besides 540 spares | r22_signoff |
| outline, pins and pin order | release 1.2's (which are 1.0's) | unchanged (frozen check against release 1.2's layout) | r22_signoff |
| spare cells | every cell in reach | 540 in 30 clusters, 18 used by the patch, farthest cell 261 um from a cluster (reach 280 um) | `make check-spares` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, the patch on Metal2 to Metal4 | r22_signoff |
| static IR drop | 3% per rail | 0.096% (1.16 mV) on the worse rail | r22_signoff |
| idle power | at most 15% of the workload's standard-cell power | 2.4% between frames, 2.4% in mid-frame | `make check-power-idle` in r22_signoff |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r22_signoff |
| extra DRC rules | clean | 0 markers | r23_drc, on the release GDS |
| bench on RTL and netlists | every run passes | 12 of 12, gate level from four starts | r22_signoff |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r22_signoff |
| planted review faults | each caught | 11 of 11, the zero-size fault H6 included | r24_release |
| coverage | 90% lines and branches | 100% and 100% | r22_signoff |
| scan shift | every chain flushes | 9 of 9 chains, exact lengths | `make check-scan` in r22_signoff |
| reset | no control output unknown | none unknown | `make check-reset-x` in r22_signoff |

The figures come from the release run `r24_release` on commit `7b7852d`,
which rebuilt everything from a clean checkout, and from `r21_patch` and
`r22_signoff` on the same layout (the patched DEF is byte for byte the same)
where the release run does not give them. `runs/signoff.csv` holds the same
figures, recorded by `r22_signoff`. The SRAM figures rest on the kit's
Liberty models of the SRAM, whose fast view is characterised at -55 C against
the cells' -40 C.

## What changed since release 1.2, and why

The settings ring accepted a zero width or height, which the specification
did not define. Run on release 1.2's RTL, a zero width started a frame whose
fill units stopped after the first strip, and the block waited until a core
reset; a zero height started a frame of 256 quad rows on the wrong settings
(`runs/r20_zero_size.rst`). One slip of the host's software could stop the
picture. Release 1.3 makes such settings act as `enable` 0, and makes the
change as the chip team would after its base masks are made:

- Specification and bench: the rule is in `doc/plan.rst` (Settings),
  `doc/interface.rst` and the ring register map of `doc/integration.rst`.
  `test=settings` gained zero width, zero height and both, handed over in
  mid-frame and between frames with the wait held asleep; the model gained
  the rule. Every other run gives the same outputs and cycle counts.
- RTL: one register's next state (`rtl/settings_core.sv`): the pending
  copy's `enable` takes `transfer_data[0] & |width & |height`.
- Layout: `make patch` wires that cone into release 1.2's routed layout with
  18 spares of clusters 24 and 29, routes only the 40 nets whose pins change
  on Metal2 to Metal4 with every other net held, and splices them into
  release 1.2's DEF (`doc/plan.rst`, Metal-only patch; `runs/r21_patch.rst`).
  No cell moves, fill and decaps included.
- Sign-off: `[frozen]` now starts from release 1.2's final layout and keeps
  its base layers, pins, pin order, outline and the layers from Metal5 up;
  the logic is not held, since the function changes. `files.synth` is the
  new RTL's netlist, which `equiv` proves equal to the patched layout.
- Own checks: the spare check and the hand-off spare table know the used
  spares and their functions, and `make check-masks` compares the two
  releases' GDS files layer by layer.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the RTL, the reference model and the
self-checking testbench, the constraints for both modes, synthesis with
register clock gating, release 1.2's layout (floorplan, grid, pins, spare
cells, scan, clock tree, decaps, routing, the ECO stage), release 1.3's
metal-only patch on it, GDS, the whole sign-off with the power goal and the
frozen base layers, the project's own checks, and the hand-off views with the
integration notes (`doc/integration.rst`, which says what changed for the
chip).

The RTL changed once since release 1.2, for the rule (commit `e23ea8e`).

Open: nothing. `signoff/pending` has no rows.

Left out or weak, with the reason:

- `make layout` and `make signoff` build release 1.3 as the patch on release
  1.2's layout; the full flow (`make eco`) still runs from the new RTL, but
  its layout is not this release and was not signed off.
- The patch's routing session holds every other net as special wires, so
  the router cannot trade room with them; it found room on Metal2 to Metal4
  here, with the longest legs about 390 um between the two clusters.
- The zero-size cases sit in `test=settings`, since the sign-off allows at
  most twelve bench runs; a fault in either part fails the same run. Nothing
  checks a zero size handed over at the very edge of a frame start, where
  either outcome is allowed, or in test mode.
- The spares are not listed under `[[allow]]` in the sign-off configuration:
  the `structure` check finds nothing in them, and an entry that matches no
  finding fails the check.
- The decaps' capacitance comes from the kit's transistor netlists at the
  typical corner; their effect on the supply was estimated from the charge
  per cycle, not simulated.
- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same GDS
  (`runs/r23_drc.rst`).
- The density rules were not run. The block is delivered without metal fill,
  and the chip's fill covers it (`doc/integration.rst`).
- Two mutants of the sign-off's draw survive, a synchronizer stage and
  `pair_fits` without reset. They change no port in operation, which
  `tb/README.rst` argues and `make mutant-proofs` proves. In test mode the
  first can delay one hand-over by a ring cycle, within the specified bound,
  and the bench does not check that case.
- The sign-off's `rtl` check proves all but 75 to 183 of 19,509 compare
  points (none in the settings), the share varying from run to run, and judges the
  rest over 20,000 random cycles.
- The bench holds each wake-up of `test=wake` and of the zero-size waits to
  the edge that the RTL gives, which is tighter than the specification's
  bound.
- The LEF abstract closes Metal1 to TopMetal1 over the whole outline but for
  the pins. It is read back by the project's check, but no chip-level router
  has routed against it yet.
- Almost every clock gate drives its registers through one leaf of the tree,
  because the kit's only gate with a test enable has a single drive
  strength.

## Earlier releases

| release | commit | record | rebuild |
|---|---|---|---|
| 1.2 | `ed04c20` | `runs/r19_release.rst` | `make release-1.2` |
| 1.1 | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Each target rebuilds that release's layout from its commit into
`build/release-N` (it needs the clone's history, `git fetch --unshallow` in a
shallow one); `make signoff` in that folder rebuilds all of it. `make
signoff` here rebuilds release 1.2's layout, the patch's base and the frozen
check's start.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis of the RTL and the full layout
flow through global placement with its checks, the equivalence proof of the
placed netlist, early sign-off on the placed DEF, and the floorplan and scan
check with its self-test. It does not build release 1.3's layout, which needs
release 1.2's rebuilt from the clone's history. `.ci/run` calls it from a
clean checkout, in about 4 minutes (256 s on commit `b1d1620`).

`make layout` (or `make patch`) builds release 1.3: release 1.2's layout
from its commit (`make release-1.2`), then the metal-only patch on it, its
final DEF, netlist and GDS. `make signoff` runs everything from a clean
checkout: that layout, the whole sign-off, the project's own checks (`make
check-own`, with the mask comparison), the hand-off views (`make handoff`)
and the patch's timing report (`make patch-timing`). It took 16.0
minutes on 8 cores (`r24_release`). `make eco` runs the full flow from the
RTL through the ECO stage. `make check-own-selftest`, `make
handoff-selftest` and `make patch-selftest` show each own check failing on a
bad input. The release run is `signoff run signoff/cheju_mc.toml --release`
after `make signoff`.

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
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, metal-only patch and hand-off scripts |
| `signoff/` | sign-off configuration, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the patch splice, the generators of the pin places and spare sites, and the power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
