# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 with eight 256x32
two-port SRAMs and about 31,000 standard cells, in two speed grades of the
same function, pins and outline: 166.7 MHz (release 2.0) and 140 MHz
(release 1.3).

This is release 2.0, the 166.7 MHz grade: release 1.3's RTL laid out anew
for a 6.0 ns core clock inside release 1.3's pins, pin order and outline.
The release sign-off (`signoff run --release`) gave SIGNOFF PASS on commit
`81cbf40`, with the period goal of 6.0 ns and the power goal of 88 mW, in
both modes at the slow, typical and fast corners, with nothing open, and the
project's own checks and the hand-off views passed (`runs/r29_release.rst`).

![Routed layout of release 2.0, spare clusters in orange](runs/r28_signoff/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 6.0 ns (goal `period_ns`), setup uncertainty 0.21 ns | setup WNS +0.208 ns | r28_signoff |
| hold, fast and slow corners | uncertainty 0.05 ns, slack 0 or better | +0.123 ns fast, +0.380 ns slow | r28_signoff |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r28_signoff |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r28_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns, unchanged in ns | met, port skew 0.089 ns (0.5 ns allowed) | r28_signoff |
| SRAM read | taps clocked a planned 0.45 ns after `B_CLK`, +/- 0.15 ns | 0.50 to 0.56 ns at the slow corner, read +0.375 ns | `make check-clock-tree`, `make paths-final` in r28_signoff |
| workload power | at most 88 mW (goal `power_mw`), release 1.3's energy per workload +5% | 85.38 mW: standard cells 45.52 mW, SRAMs 39.86 mW | r28_signoff |
| idle power | at most 15% of the workload's standard-cell power | 2.5% between frames, 2.5% in mid-frame | `make check-power-idle` in r28_signoff |
| throughput, 128-quad workload | 1,100 pixels per kilocycle, 17,563 cycles as release 1.3 | 1,865 (17,563 cycles), every run's outputs as release 1.3's RTL gives them | r28_signoff |
| size | about 31,000 cells | 23,269 synthesized, 33,860 placed besides 558 spares | r28_signoff |
| outline, pins and pin order | release 1.3's | unchanged (frozen check against release 1.3's layout) | r28_signoff |
| spare cells | every cell within 280 um of a cluster | 558 in 31 clusters sited for this placement, farthest cell 269 um | `make check-spares` in r28_signoff |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | r28_signoff |
| static IR drop | 3% per rail | 0.125% (1.51 mV) on the worse rail | r28_signoff |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r28_signoff |
| extra DRC rules | clean | 0 markers | r28_signoff, apart on the release layout's GDS |
| bench on RTL and netlists | every run passes, the locked bench unchanged | 12 of 12 at 6.0 ns, gate level from four starts | r28_signoff |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | r28_signoff |
| planted review faults | each caught | 11 of 11 | r28_signoff |
| coverage | 90% lines and branches | 100% and 100% | r28_signoff |
| scan shift | every chain flushes, no chain ends on a tap | 9 of 9 chains, exact lengths | `make check-scan`, `make check-floorplan` |
| reset | no control output unknown | none unknown | `make check-reset-x` in r28_signoff |

The figures come from `r28_signoff` on the layout of commit `1d73117`,
which the release run `r29_release` rebuilt byte for byte from a clean
checkout of `81cbf40`, and `runs/signoff.csv` holds them. The SRAM figures rest on the
kit's Liberty models of the SRAM, whose fast view is characterised at -55 C
against the cells' -40 C.

## What changed since release 1.3, and why

Release 1.3 closed at 140 MHz with +0.730 ns of setup slack, so the block
as laid out would have reached about 156 MHz. Release 2.0 keeps the function
and the chip's view of the block (pins, pin order, outline, port budgets in
ns, ring register map) and takes the core clock to 6.0 ns, which needed no
new pipeline stage and no RTL change:

- Clock and budgets: `design.json` and the constraints give `clk_core`
  6.0 ns. `doc/plan.rst` derives the SRAM read budget, the planned tap
  offset, the hop, the port budgets and the fill valids into clock-gate
  enables again at 6.0 ns, and `doc/design_review.rst` holds review rows S1
  to S5.
- Trial (`runs/r25_trial.rst`): release 1.3's RTL through the flow at
  6.0 ns already met timing at +0.105 ns, with the SRAM read, the fill
  inputs, the gate enables and the lane stepper within 0.15 ns.
- SRAM read (`runs/r26_taps.rst`): no scan chain starts or ends on a tap
  register, so the taps are no longer port registers, and each bank's taps
  are clocked a planned 0.45 ns after its SRAM through a buffer hung from
  the read gate's own leaf net, which keeps the derates off most of the
  offset (one bank hangs one level higher, where the leaf was full). The own
  clock-tree check holds the offsets to the plan.
- Lane stepper: synthesis times `clk_core` with 0.3 ns more setup
  uncertainty than sign-off, for the tree's derates that it does not see,
  and builds wider carry networks for the steppers' 23-bit sums.
- Fill links (`runs/r27_fill.rst`): the spare clusters were sited again for
  the new placement, after which placement drew the next-frame unit's
  write data registers about 1,100 um from their pins. A placement region
  now holds both units' write data registers under the fill pins.
- Sign-off: goals on `period_ns` (at most 6.0) and `power_mw` (at most
  88 mW). `[frozen]` keeps release 1.3's pins, pin order and outline, and
  not its logic or base layers, since the grade is laid out anew.
- Own checks and tools: path tables by class (`make paths-place`,
  `paths-cts`, `paths-final`), the floorplan check fails a chain that ends
  on a tap, the clock-tree check measures the tap offsets against the plan
  and lists each bank's latencies, and every own simulation takes the
  period from `design.json`, but for the reset check, whose bench sets the
  same 6.0 ns itself.

## Status

Closed: the specification at 6.0 ns (`doc/plan.rst`, `doc/interface.rst`),
the review table with rows S1 to S5 (`doc/design_review.rst`), the RTL as
release 1.3 left it, the reference model and the locked testbench, the
constraints for both modes, synthesis with register clock gating, the
layout (floorplan, grid, pins, spare cells, scan, clock tree with the
planned tap offset, decaps, routing, the ECO stage), GDS, the whole sign-off
with the period and power goals, the project's own checks, and the hand-off
views with the integration notes (`doc/integration.rst`, which says what
changed for the chip).

The RTL has not changed since release 1.3 (commit `e23ea8e`).

Open: nothing, so there is no `signoff/pending`.

Left out or weak, with the reason:

- The sign-off's mutant 2 (`u_settings_ring.hold[13]` inverted where a
  waiting update starts its hand-over, `rtl/settings_ring.sv` line 83)
  survives at 6.0 ns, where the bench at 7.142 ns caught it: with
  `clk_ring` at 40 ns the hand-overs fall on other core cycles (review row
  S5). The bench is locked for this release, so no case was added. Mutants
  stand at 27 of 30, against 26 required.
- `test=extremes` counts its clamped pixels differently at 6.0 ns (540
  against 642 on the left edge, and so on), since its frames follow ring
  hand-overs. Every output still matches the model, and the workload's
  cycle count is release 1.3's.
- The worst setup paths (+0.21 ns) run from the fill valids into their
  units' clock-gate enables and state, the class of review row S2. The
  layout closes them by sizing. The fallback in `doc/plan.rst` (write data
  loading every cycle) was not needed and was not tried in the RTL.
- The ECO stage's own extraction read the fill data wires up to 0.14 ns
  more optimistically than the sign-off's (`runs/r27_fill.rst`). The ECO
  repairs only what it sees, so a long weak net can pass it. The cause of
  the difference was not traced.
- A metal-only fix on one of the tightest paths needs a spare nearer than
  the 280 um reach, since a leg at full reach costs about 0.69 ns and the
  worst setup slack is 0.21 ns (`doc/plan.rst`, Spare cells).
- Global routing ends 44 tracks over its adjusted capacity on 42 edges,
  all of which have free tracks. Detailed routing is clean.
- The zero-size settings have no bench case at the exact edge of a frame
  start nor in test mode, since the bench is locked for this release.
- The decaps' capacitance comes from the kit's transistor netlists at the
  typical corner. Their effect on the supply was estimated from the charge
  per cycle, not simulated.
- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same layout's
  GDS and found no marker (`runs/r28_signoff.rst`).
- The density rules were not run. The block is delivered without metal fill,
  and the chip's fill covers it (`doc/integration.rst`).
- Two more mutants survive, a synchronizer stage and `pair_fits` without
  reset. They change no port in operation, which `tb/README.rst` argues and
  `make mutant-proofs` proves.
- The sign-off's `rtl` check proves all but 75 to 184 of 19,509 compare
  points, the share varying from run to run, and judges the rest over 20,000
  random cycles.
- The LEF abstract closes Metal1 to TopMetal1 over the whole outline but for
  the pins. It is read back by the project's check, but no chip-level router
  has routed against it yet.
- Almost every clock gate drives its registers through one leaf of the tree,
  because the kit's only gate with a test enable has a single drive
  strength.

## Earlier releases

| release | grade | commit | record | rebuild |
|---|---|---|---|---|
| 1.3 | 140 MHz | `7b7852d` | `runs/r24_release.rst` | `make release-1.3` |
| 1.2 | 140 MHz | `ed04c20` | `runs/r19_release.rst` | `make release-1.2` |
| 1.1 | 140 MHz | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | 140 MHz | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Release 1.3 stays the 140 MHz grade: release 1.2's layout with one change of
function, settings with a zero width or height acting as `enable` 0, made
in metal only on 18 spare cells. Each target rebuilds that release's layout
from its commit into `build/release-N` (it needs the clone's history, `git
fetch --unshallow` in a shallow one); `make release-1.3` rebuilds release
1.2's first and patches it. `make signoff` in that folder rebuilds all of
it. `make signoff` here rebuilds release 1.3's layout, the frozen check's
start.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis of the RTL and the full layout
flow through global placement with its checks, the equivalence proof of the
placed netlist, early sign-off on the placed DEF, and the floorplan and scan
check with its self-test. `.ci/run` calls it from a clean checkout, in about
4 minutes (245 s on commit `4de81bb`).

`make layout` (or `make eco`) runs the full flow from the RTL through the
ECO stage to the final DEF, netlist and GDS. `make signoff` runs everything
from a clean checkout: that layout, release 1.3's layout for the frozen
check, the whole sign-off, the project's own checks (`make check-own`) and
the hand-off views (`make handoff`). It took 19.6 minutes on 8 cores
(`r29_release`). `make paths-place`, `make paths-cts`
and `make paths-final` write the worst path of each class. `make check-own-selftest`,
`make handoff-selftest`, `make paths-selftest` and `make
check-floorplan-selftest` show each own check failing on a bad input. The
release run is `signoff run signoff/cheju_mc.toml --release` after `make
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
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, path-class and hand-off scripts |
| `signoff/` | sign-off configuration, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the pictures, power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
