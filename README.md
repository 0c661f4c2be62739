# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells.

This is release 1.0. The release sign-off (`signoff run --release`) gave
SIGNOFF PASS on commit `6a50040`, in both modes at the slow, typical and
fast corners, with nothing open, and the project's own checks passed.

![Routed layout](runs/r10_release/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | setup WNS +0.700 ns | r10_release |
| hold, fast corner (1.32 V, -40 C) | uncertainty 0.05 ns, slack 0 or better | +0.137 ns, the flow's 0.1 ns margin kept | r10_release |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r10_release |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r10_release |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, port skew 0.348 ns (0.5 ns allowed) | r10_release |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | r10_release, goal |
| size | about 31,000 cells | 32,401 synthesized, 30,233 of them logic | r10_release |
| outline | 54% at 3:2, long edge north; die 2,511,000 to 2,536,000 um2 | die 1,935.6 x 1,303.8 um (2,523,697 um2), core 54.2% at the floorplan | r10_release, goal |
| pins | fill north, node west, pixel east, ring, clocks and scan south | as specified | r10_release, floorplan check in CI |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 left to the chip | r10_release |
| static IR drop | 3% per rail | 0.073% VDD, 0.069% VSS, fed at the chip's TopMetal2 strap crossings | r10_release |
| idle power | at most 15% of the workload's standard-cell power | 1.6% between frames, 1.6% in mid-frame | r10_release, `make check-power-idle` |
| workload power | | 92.7 mW, 33.5 mW of it in the SRAMs | r10_release |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r10_release |
| extra DRC rules | clean | 0 markers | r09_drc, on the release GDS |
| bench on RTL and netlists | every run passes | 12 of 12, gate level from four starts | r10_release |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r10_release |
| planted review faults | each caught | 10 of 10 | r10_release |
| coverage | 90% lines and branches | 100% and 100% | r10_release |
| scan shift | every chain flushes | 9 of 9 chains, exact lengths | r10_release, `make check-scan` |
| reset | no control output unknown | none unknown | r10_release, `make check-reset-x` |

The figures come from the release run `r10_release` on commit `6a50040`
(`runs/r10_release.rst`), which rebuilt everything from a clean checkout.
`runs/signoff.csv` holds the same figures, recorded by `r08_signoff`. The SRAM
figures rest on the kit's Liberty models of the SRAM, whose fast view is
characterised at -55 C against the cells' -40 C.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with its findings on the signed-off layout (`doc/design_review.rst`), the
RTL, the reference model and the self-checking testbench, the constraints for
both modes, synthesis, floorplan, grid, pins, scan, clock tree, routing, the ECO
stage, GDS, the whole sign-off, the project's own checks, and the hand-off
views with the integration notes (`doc/integration.rst`).

The RTL is frozen: `rtl/` stands as at commit `10ce59b`. No result since has
called for a change.

Open: nothing. `signoff/pending` has no rows.

Left out or weak, with the reason:

- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same GDS and found
  no marker (`runs/r09_drc.rst`).
- The density rules were not run. The block is delivered without metal fill,
  and the chip's fill covers it (`doc/integration.rst`).
- Two mutants of the sign-off's draw survive, a synchronizer stage and
  `pair_fits` without reset. They change no port in operation, which
  `tb/README.rst` argues and `make mutant-proofs` proves. In test mode the
  first can delay one hand-over by a ring cycle, within the specified bound,
  and the bench does not check that case.
- The sign-off's `rtl` check proves 19,316 of 19,509 compare points and
  judges the other 193 over 20,000 random cycles.
- The bench holds each wake-up of `test=wake` to the edge that the frozen RTL
  gives, which is tighter than the specification's bound.
- The LEF abstract closes Metal1 to TopMetal1 over the whole outline but for
  the pins. It is read back by the project's check, but no chip-level router
  has routed against it yet.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis and the layout flow through
global placement with its checks, the equivalence proof of the placed netlist,
early sign-off on the placed DEF, and the floorplan and scan check with its
self-test. `.ci/run` calls it from a clean checkout, in about 4.5 minutes.

`make layout` builds through the ECO stage and the final GDS. `make signoff`
runs everything from a clean checkout: the layout, the whole sign-off, the
project's own checks (`make check-own`) and the hand-off views (`make
handoff`). It took 19.2 minutes on 8 cores (`r10_release`), of which the
hand-off views took 1 and the power check before them about 4. `make check-own-selftest` and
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
| `scripts/` | the project's own checks |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
