# Cheju-MC

Cheju-MC is the motion compensator of a 1080p60 frame-rate converter. It takes a
5x5 grid of node vectors for every 16x16 quad, splits the quad into leaves of 16,
8 or 4 pixels where the motion is uneven, interpolates a vector for each pixel,
and blends quarter-pel samples from a previous-frame and a next-frame reference
window. It is one flat macro, `cheju_mc`, on IHP SG13G2 at 140 MHz, with eight
256x32 two-port SRAMs and about 31,000 standard cells.

This is release 1.1, a drop-in replacement for release 1.0 at lower power:
the same pins, pin order, outline and function, with the clocks of the
registers that hold gated. The release sign-off (`signoff run --release`)
gave SIGNOFF PASS on commit `55df77b`, in both modes at the slow,
typical and fast corners, with nothing open, and the project's own checks
passed.

![Routed layout](runs/r14_release/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| workload power | at most 78 mW (release 1.0: 92.67 mW) | 70.58 mW: standard cells 37.09 mW, SRAMs 33.49 mW | r14_release, goal |
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | setup WNS +0.718 ns | r14_release |
| hold, fast corner (1.32 V, -40 C) | uncertainty 0.05 ns, slack 0 or better | +0.120 ns, the flow's 0.1 ns margin kept | r14_release |
| clock gating checks, slow corner | met | setup +0.892 ns, hold +0.570 ns | r12_signoff timing |
| ring clock | 40 ns, uncertainty 1.0 ns | met in `func` and `shift` | r14_release |
| modes | functional and scan shift at 25 MHz | both signed off at three corners | r14_release |
| port budgets | fill 3.9 ns, node 2.9 ns, pixel 3.2 ns, ring 16 ns | met, port skew 0.294 ns (0.5 ns allowed) | r14_release |
| throughput, 128-quad workload | 1,100 pixels per kilocycle, bench cycle counts unchanged | 1,865 (17,563 cycles), as in release 1.0 | r14_release, goal |
| size | about 31,000 cells | 22,682 synthesized (32,401 in release 1.0) | r14_release |
| outline | release 1.0's; die 2,511,000 to 2,536,000 um2 | die 1,935.6 x 1,303.8 um (2,523,697 um2), 51.3% at the floorplan | r14_release, goal |
| pins and pin order | release 1.0's | unchanged (frozen check against release 1.0's layout) | r14_release |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 left to the chip | r14_release |
| static IR drop | 3% per rail | 0.071% (0.85 mV) on the worse rail, fed at the chip's TopMetal2 strap crossings | r14_release |
| idle power | at most 15% of the workload's standard-cell power | 2.4% between frames, 2.4% in mid-frame | r14_release, `make check-power-idle` |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | r14_release |
| extra DRC rules | clean | 0 markers | r13_drc, on the release GDS |
| bench on RTL and netlists | every run passes | 12 of 12, gate level from four starts | r14_release |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r14_release |
| planted review faults | each caught | 10 of 10 | r14_release |
| coverage | 90% lines and branches | 100% and 100% | r14_release |
| scan shift | every chain flushes | 9 of 9 chains, exact lengths | r14_release, `make check-scan` |
| reset | no control output unknown | none unknown | r14_release, `make check-reset-x` |

The figures come from the release run `r14_release` on commit
`55df77b` (`runs/r14_release.rst`), which rebuilt everything from a
clean checkout, and from `r12_signoff` on the same layout where the release
run does not give them. `runs/signoff.csv` holds the same figures, recorded by
`r12_signoff`. The SRAM figures rest on the kit's Liberty models of the SRAM,
whose fast view is characterised at -55 C against the cells' -40 C.

## What changed since release 1.0, and why

Release 1.0's power report showed the registers at 36.6 of the 92.7 mW and
the clock tree at 14.6 mW, with most of the 5,656 registers clocked every
cycle and holding through a multiplexer, although on the workload most of
them load in under 5% of the cycles. Release 1.1 gates them
(`doc/plan.rst`, Register clock gates; `runs/r11_gating.rst`):

- Synthesis turns every enable into a clock gate (`sg13g2_slgcp_1`, test
  enable on `scan_en`), 3 to 8 registers a gate: 654 gates on 5,073
  registers. It first gated none in the core, since every core register's
  clear passes the scan bypass multiplexer under the resets' timing exception
  (its report: `16 clock gates for 78 bits ... 64 with a late or untimed
  enable`); the constraints' mode `synthesis` times the resets and
  `test_mode` as inputs instead. No RTL change was needed.
- The layout regroups each enable's registers by place and puts each gate at
  its group, orders the scan chains gate by gate, and builds leaf clusters up
  to 100 um. Gating alone had doubled the tree (3,744 cells, insertion 2.83
  ns) and raised the hold buffers to 1,903; release 1.1 has 2,362 tree cells,
  insertion 2.457 ns (2.394 in 1.0), skew 0.439 ns (0.468) and 1,544 hold
  buffers (1,481).
- The die, core and pins are release 1.0's (`flow/pins_release_1_0.tcl`,
  written from 1.0's final DEF), and `make release-1.0` rebuilds 1.0's layout
  from its commit for the frozen check.
- Power by group: registers 36.59 -> 19.31 mW, clock tree 14.44 -> 9.07 mW,
  clock gates 0.14 -> 2.28 mW, other logic 7.41 -> 5.74 mW, hold buffers
  0.60 -> 0.68 mW, SRAMs 33.49 mW both.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with its findings on the signed-off layout (`doc/design_review.rst`), the
RTL, the reference model and the self-checking testbench, the constraints for
both modes, synthesis with register clock gating, floorplan, grid, pins, scan,
clock tree, routing, the ECO stage, GDS, the whole sign-off with the power
goal and the frozen pins and outline, the project's own checks, and the
hand-off views with the integration notes (`doc/integration.rst`, which says
what changed for the chip).

The RTL is frozen: `rtl/` stands as at commit `10ce59b`. No result since has
called for a change.

Open: nothing. `signoff/pending` has no rows.

Left out or weak, with the reason:

- The whole and the release sign-off leave out the kit's extra DRC rules, as
  the command does above 10,000 cells. They ran apart on the same GDS and found
  no marker (`runs/r13_drc.rst`).
- The density rules were not run. The block is delivered without metal fill,
  and the chip's fill covers it (`doc/integration.rst`).
- Two mutants of the sign-off's draw survive, a synchronizer stage and
  `pair_fits` without reset. They change no port in operation, which
  `tb/README.rst` argues and `make mutant-proofs` proves. In test mode the
  first can delay one hand-over by a ring cycle, within the specified bound,
  and the bench does not check that case.
- The sign-off's `rtl` check proves 19,426 of 19,509 compare points and
  judges the other 83 over 20,000 random cycles.
- The bench holds each wake-up of `test=wake` to the edge that the frozen RTL
  gives, which is tighter than the specification's bound.
- The LEF abstract closes Metal1 to TopMetal1 over the whole outline but for
  the pins. It is read back by the project's check, but no chip-level router
  has routed against it yet.
- Almost every clock gate drives its registers through one leaf of the tree
  (1,771 cells behind the gates), because the kit's only gate with a test
  enable has a single drive strength. The gates on the busy filter and blend
  registers save little; they were kept, for lack of a per-gate activity
  figure.
- Hold buffers into data inputs rose (345 chains against 163 in release
  1.0), since more register pairs sit on separate gated branches.

## Release 1.0

Release 1.0 is commit `6a50040` (`runs/r10_release.rst`). `make release-1.0`
rebuilds its layout from that commit into `build/release-1.0` (it needs the
clone's history); there `make signoff` rebuilds all of release 1.0.

## Build and test

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant, coverage and
fault checks, the two mutant proofs, synthesis and the layout flow through
global placement with its checks, the equivalence proof of the placed netlist,
early sign-off on the placed DEF, and the floorplan and scan check with its
self-test. `.ci/run` calls it from a clean checkout, in about 3 minutes (190 s on the release commit).

`make layout` builds through the ECO stage and the final GDS. `make signoff`
runs everything from a clean checkout: the layout, release 1.0's layout for
the frozen check, the whole sign-off, the project's own checks (`make
check-own`) and the hand-off views (`make handoff`). It took 16.6
minutes on 8 cores (`r14_release`). `make check-own-selftest` and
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
| `scripts/` | the project's own checks, the pin places of release 1.0 and the power breakdown of the run records |
| `tests/` | spoiled cases for the own checks, and planted faults |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
