# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells.

This is release 1.2, a drop-in replacement for release 1.1 with spare cells
for metal-only fixes and decoupling capacitance designed in: the same pins,
pin order, outline and function. The release sign-off (`signoff run --release`)
gave SIGNOFF PASS on commit `ed04c20`, in both modes at the slow, typical
and fast corners, with nothing open, and the project's own checks passed.

![Routed layout, spare clusters in red](runs/r19_release/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| workload power | at most 78 mW, spares and decaps included | 70.27 mW: standard cells 36.78 mW (decaps 0.05 mW), SRAMs 33.49 mW | r19_release, goal |
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | setup WNS +0.730 ns | r19_release |
| hold, fast corner (1.32 V, -40 C) | uncertainty 0.05 ns, slack 0 or better | +0.085 ns | r19_release |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r19_release |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r19_release |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, port skew 0.310 ns (0.5 ns allowed) | r19_release |
| throughput, 128-quad workload | 1,100 pixels per kilocycle, bench cycle counts unchanged | 1,865 (17,563 cycles), as in release 1.1 | r19_release, goal |
| size | about 31,000 cells | 23,133 synthesized; 33,029 placed cells besides 540 spares | r19_release |
| outline, pins and pin order | release 1.1's (which are 1.0's) | unchanged (frozen check against release 1.1's layout) | r19_release |
| spare cells | 1 to 2% of the cells, every cell in reach | 540 (1.6%) in 30 clusters, farthest cell 261 um from a cluster (reach 280 um) | r15_spares, `make check-spares` |
| decap cells | placed before detailed routing | 60,057 cells, 2.07 nF, 46 uW leakage at the typical corner | r15_spares |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 left to the chip | r19_release |
| static IR drop | 3% per rail | 0.096% (1.16 mV) on the worse rail, fed at the chip's TopMetal2 strap crossings | r19_release |
| idle power | at most 15% of the workload's standard-cell power | 2.4% between frames, 2.4% in mid-frame | r19_release, `make check-power-idle` |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r19_release |
| extra DRC rules | clean | 0 markers | r18_drc, on the release GDS |
| bench on RTL and netlists | every run passes | 12 of 12, gate level from four starts | r19_release |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r19_release |
| planted review faults | each caught | 10 of 10 | r19_release |
| coverage | 90% lines and branches | 100% and 100% | r19_release |
| scan shift | every chain flushes | 9 of 9 chains, exact lengths | r19_release, `make check-scan` |
| reset | no control output unknown | none unknown | r19_release, `make check-reset-x` |

The figures come from the release run `r19_release` on commit `ed04c20`
(`runs/r19_release.rst`), which rebuilt everything from a clean checkout,
and from `r15_spares` and `r17_signoff` on the same layout where the release
run does not give them. `runs/signoff.csv` holds the same
figures, recorded by `r17_signoff`. The SRAM figures rest on the kit's
Liberty models of the SRAM, whose fast view is characterised at -55 C against
the cells' -40 C.

## What changed since release 1.1, and why

Release 1.1 had no spare cell, so any later change of function or timing
needed new base layers, and its rows held plain fill only. Release 1.2 adds
both (`doc/plan.rst`, Spare cells and Decoupling capacitance;
`runs/r15_spares.rst`):

- Spares: 30 clusters of 14 cells (two NAND2 and two NOR2, inverters and
  buffers in strengths 1 and 4, AOI21, OAI21, MUX2, XOR2, the design's scan
  flop with reset and its clock gate) and 4 tie cells, 540 cells in all. The
  reach of 280 um comes from the wire and the worst setup slack: a fix
  through the slowest spare at that distance costs about 0.69 ns at the slow
  corner. Every input is tied, every output open, the flops held in reset
  with their clock low; they are fixed before global placement, untouchable
  by every repair and ECO, and on no scan chain. The hand-off table
  `cheju_mc_spares.txt` lists them.
- Decaps: placed in the row gaps after global routing and before detailed
  routing, beside the clock cells and gates first, then in front of the SRAM
  pins, then where Metal2 leaves room; plain fill takes the rest. 2.07 nF in
  all, eleven times the capacitance that the standard cells switch each
  cycle, for 46 uW of leakage.
- Rule M1.b: the flow's note that decaps placed after routing break it did
  not hold here. Both placements ran through the kit's DRC with no marker
  (`runs/r16_m1b.rst`).
- Clock gates: from the power run's activity, 35 of release 1.1's gates were
  open in about 98% of the workload's cycles and drew more than they saved;
  synthesis now leaves their 267 register bits ungated (619 gates on 4,806
  bits). The gate cells' power fell from 2.28 to 2.11 mW.
- The layout picks up 0.225 ns of clock insertion (2.682 ns at the slow
  corner) and 0.016 ns of port skew; the models carry both.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with its findings on the signed-off layout (`doc/design_review.rst`), the
RTL, the reference model and the self-checking testbench, the constraints for
both modes, synthesis with register clock gating, floorplan, grid, pins,
spare cells, scan, clock tree, decaps, routing, the ECO stage, GDS, the whole
sign-off with the power goal and the frozen pins and outline, the project's
own checks, and the hand-off views with the integration notes
(`doc/integration.rst`, which says what changed for the chip).

The RTL is frozen: `rtl/` stands as at commit `10ce59b`. No result since has
called for a change.

Open: nothing. `signoff/pending` has no rows.

Left out or weak, with the reason:

- The sign-off's frozen check holds pins, pin order and outline, but not the
  logic: against release 1.1 it reports 5,231 changes, because the scan
  chains are stitched again by place, registers are regrouped among the
  gates of their enable, and 35 gates were left out.
- The spares are not listed under `[[allow]]` in the sign-off configuration,
  as was asked: the `structure` check finds nothing in them, and an entry
  that matches no finding fails the check (tried; `runs/r15_spares.rst`).
- The spares have not been used in a trial metal-only fix, so no such change
  has been routed and signed off yet.
- The decaps' capacitance comes from the kit's transistor netlists at the
  typical corner (the Liberty has none); their effect on the supply was
  estimated from the charge per cycle, not simulated.
- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same GDS
  (`runs/r18_drc.rst`).
- The density rules were not run. The block is delivered without metal fill,
  and the chip's fill covers it (`doc/integration.rst`).
- Two mutants of the sign-off's draw survive, a synchronizer stage and
  `pair_fits` without reset. They change no port in operation, which
  `tb/README.rst` argues and `make mutant-proofs` proves. In test mode the
  first can delay one hand-over by a ring cycle, within the specified bound,
  and the bench does not check that case.
- The sign-off's `rtl` check proves all but 77 to 182 of 19,509 compare
  points, the share varying from run to run, and judges the rest over
  20,000 random cycles.
- The bench holds each wake-up of `test=wake` to the edge that the frozen RTL
  gives, which is tighter than the specification's bound.
- The LEF abstract closes Metal1 to TopMetal1 over the whole outline but for
  the pins. It is read back by the project's check, but no chip-level router
  has routed against it yet.
- Almost every clock gate drives its registers through one leaf of the tree,
  because the kit's only gate with a test enable has a single drive
  strength. The gate choice rests on the zero-delay activity of one workload
  seed; three gates still cost slightly more than they save after the
  regrouping, and were left.

## Earlier releases

| release | commit | record | rebuild |
|---|---|---|---|
| 1.1 | `55df77b` | `runs/r14_release.rst` | `make release-1.1` |
| 1.0 | `6a50040` | `runs/r10_release.rst` | `make release-1.0` |

Each target rebuilds that release's layout from its commit into
`build/release-N` (it needs the clone's history, `git fetch --unshallow` in a
shallow one); `make signoff` in that folder rebuilds all of it.
`make signoff` here rebuilds release 1.1's layout for the frozen check.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis and the layout flow through
global placement with its checks, the equivalence proof of the placed netlist,
early sign-off on the placed DEF, and the floorplan and scan check with its
self-test. `.ci/run` calls it from a clean checkout, in about 4 minutes (225 s on commit `ed04c20`).

`make layout` builds through the ECO stage and the final GDS. `make signoff`
runs everything from a clean checkout: the layout, release 1.1's layout for
the frozen check, the whole sign-off, the project's own checks (`make
check-own`) and the hand-off views (`make handoff`). It took 17.1
minutes on 8 cores (`r19_release`). `make decap-after-route` repeats the rule
M1.b trial of `r16_m1b`. `make check-own-selftest` and
`make handoff-selftest` show each own check failing on a bad input. The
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
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, supply feed points and the locked limits |
| `scripts/` | the project's own checks, the generators of the pin places and spare sites, and the power, gate and decap figures of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
