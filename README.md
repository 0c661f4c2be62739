# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells. The block is not signed
off yet.

![Placed layout](runs/r01_place/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 7.142 ns | setup WNS +0.666 ns after detailed placement, ideal clocks | r01_place |
| hold, fast corner | 0 ns or better | -0.445 ns before the clock tree (repaired after it) | r01_place |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | bench `test=workload` |
| size | about 31,000 cells | 30,241 logic cells, 32,409 with buffers and ties | r01_place |
| outline | 54% at 3:2, long edge north | core 1,895.0 x 1,258.7 um, 54.2% | r01_place |
| bench on RTL | every run passes | 12 of 12 | `make signoff-ci` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `make signoff-ci` |
| coverage | 90% lines and branches | 100% and 100% | `make signoff-ci` |
| equivalence, placed netlist against RTL | proved | proved | `make equivalence` |
| static IR drop | 3% per rail | not measured yet | |
| idle power | at most 15% of the workload's | not measured yet | |
| sign-off | SIGNOFF PASS | not run on a routed design yet | |

Figures come from commit `da965d6` and the runs under `runs/`.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the full RTL, the reference model and the
self-checking testbench, the constraints for both modes, synthesis, the
floorplan, grid, pins, scan insertion and placement, and CI through global
placement with equivalence and early sign-off.

Open: the clock tree, routing, GDS, the whole sign-off run and the project's
own checks for what sign-off does not measure (scan shift, reset X, idle power,
clock tree, utilization).

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis and the layout flow through global placement with its checks,
the equivalence proof of the placed netlist, early sign-off on the placed DEF,
and the floorplan and scan check with its self-test. `.ci/run` calls it from a
clean checkout. `make place` builds through detailed placement.

`build/` holds every result and is never committed; link it to a cache folder
if you like. Every stage is redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the IHP SG13G2 platform, Verilator, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | floorplan, grid, pins, scan and placement scripts, flow settings |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
