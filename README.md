# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells. The block signs off:
the whole sign-off run gives SIGNOFF PASS in both modes at the slow, typical and
fast corners, and the project's own checks pass.

![Routed layout](runs/r05_signoff/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | setup WNS +0.752 ns | r05_signoff |
| hold, fast corner | uncertainty 0.05 ns, slack 0 or better | +0.030 ns (slow +0.173 ns) | r05_signoff |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r05_signoff |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, port skew 0.348 ns (0.5 ns allowed) | r05_signoff |
| throughput, 128-quad workload | 1,100 pixels per kilocycle | 1,865 (17,563 cycles) | bench `test=workload` |
| size | about 31,000 cells | 30,233 logic cells, 32,401 synthesized | r05_signoff |
| outline | 54% at 3:2, long edge north | core 1,895.0 x 1,258.7 um (54.2% at the floorplan), die 1,935.6 x 1,303.8 um | r01_place |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | r05_signoff |
| static IR drop | 3% per rail | 0.069% (0.83 mV), fed at the block's TopMetal1 pins | r05_signoff |
| idle power | at most 15% of the workload's | 1.6% of standard-cell power | `make check-power-idle` on r05 |
| workload power | | 92.4 mW, 33.5 mW of it in the SRAMs | r05_signoff |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | r05_signoff |
| bench on RTL and netlists | every run passes | 12 of 12, gate level from four starts | r05_signoff |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | r05_signoff |
| coverage | 90% lines and branches | 100% and 100% | r05_signoff |
| scan shift | every chain flushes | 9 of 9 chains, exact lengths | `make check-scan` on r05 |
| reset | no control output unknown | none unknown | `make check-reset-x` |

Figures come from commit `0c39c3e` and the records under `runs/`. The SRAM
figures rest on the kit's Liberty models of the SRAM. The whole sign-off leaves
the kit's extra DRC rules out above 10,000 cells. A separate run of them on the
same GDS found no marker (`runs/r06_drc.rst`). The density rules were not
run. Three mutants survive; `tb/README.rst` says why no test at the
ports can see them.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the RTL, the reference model and the
self-checking testbench, the constraints for both modes, synthesis, the
floorplan, grid, pins, scan, clock tree, routing, the ECO stage and GDS, the
whole sign-off and the project's own checks.

The RTL is frozen: `rtl/` stands as at commit `10ce59b`, its last change, and
the sign-off of `0c39c3e` ran on it. From here on an RTL change needs a reason
from a report, a review or a failing test. On the frozen netlist's synthesized
area of 1,293,439 um2 (cells and SRAMs), 54% at 3:2 gives a core of about
1,895 by 1,264 um; the flow's rows make it 1,895.0 by 1,258.7 um in a die of
1,935.6 by 1,303.8 um.

Open: nothing in sign-off. `signoff/pending` has no rows.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis and the layout flow through global placement with its checks,
the equivalence proof of the placed netlist, early sign-off on the placed DEF,
and the floorplan and scan check with its self-test. `.ci/run` calls it from a
clean checkout.

`make layout` builds through the ECO stage and the final GDS, `make signoff`
then runs the whole sign-off (about ten minutes) and the project's own checks
(`make check-own`, about six), and `make handoff` writes the views for chip
integration. `make check-own-selftest` shows each own check failing on a bad
input.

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
