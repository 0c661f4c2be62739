#!/usr/bin/env python3
"""Writes the spare-cell cluster sites of a layout as a Tcl list.

    spare_sites.py DEF SOURCE --reach UM > TCL

Every place in the rows outside the SRAMs and their halos must lie within
REACH um (x + y) of a site, and no site lies in an SRAM or its halo. Sites
are taken from a grid over the core, each time the one that serves most of
the cells of DEF (a routed layout of this design) not yet served, and then
most of the free rows, so that they follow the logic where it is dense;
sites that later ones made redundant are dropped. SOURCE names the layout in the file's header.
"""

import argparse
import re
import sys

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;(]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.M)
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_SIZE = (702.83, 136.97)
HALO = 20.0
# Room for the cluster's rows beside its site, within reach
PLACEMENT_ALLOWANCE = 20.0
# A 10 um square of free row counts as a twentieth of a placed cell.
AREA_WEIGHT = 0.05


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells, srams = [], []
    for name, master, x, y, orient in COMPONENT.findall(body):
        point = (int(x) / units, int(y) / units)
        if master == SRAM:
            srams.append((*point, orient))
        elif not NOT_LOGIC.match(master) and not name.startswith("spare_"):
            cells.append(point)
    if len(srams) != 8 or not cells:
        sys.exit(f"spare_sites: {path} holds {len(srams)} SRAMs and {len(cells)} cells")
    return cells, srams, [int(v) / units for v in die.groups()]


def keep_out_zones(srams):
    """Each SRAM with its halo on the three sides away from its pins."""
    zones = []
    for x, y, orient in srams:
        top = y + SRAM_SIZE[1] + (HALO if orient == "N" else 0.0)
        bottom = y - (HALO if orient == "FS" else 0.0)
        zones.append((x - HALO, bottom, x + SRAM_SIZE[0] + HALO, top))
    return zones


def inside_any(x, y, zones):
    hit = np.zeros(x.shape, bool)
    for left, bottom, right, top in zones:
        hit |= (x > left) & (x < right) & (y > bottom) & (y < top)
    return hit


def choose_sites(points, weights, candidates, reach):
    """Greedy cover: the candidate that reaches the most weight still
    unserved, until every point is served."""
    reaches = ((np.abs(candidates[:, None, 0] - points[None, :, 0])
                + np.abs(candidates[:, None, 1] - points[None, :, 1])) <= reach)
    unserved = np.ones(len(points), bool)
    chosen = []
    while unserved.any():
        gains = (reaches * (unserved * weights)).sum(axis=1)
        best = int(gains.argmax())
        if not reaches[best][unserved].any():
            sys.exit(f"spare_sites: {unserved.sum()} points lie beyond {reach:.0f} um of every site")
        chosen.append(best)
        unserved &= ~reaches[best]

    # Sites that later ones made redundant
    for site in list(reversed(chosen)):
        others = [k for k in chosen if k != site]
        if reaches[others].any(axis=0).all():
            chosen = others
    return candidates[chosen]


def grid(core, step, zones):
    xs, ys = np.meshgrid(np.arange(core[0] + step / 2, core[2], step), np.arange(core[1] + step / 2, core[3], step))
    xs, ys = xs.ravel(), ys.ravel()
    free = ~inside_any(xs, ys, zones)
    return np.stack([xs[free], ys[free]], axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("source")
    parser.add_argument("--reach", type=float, required=True, help="um, x + y, from any cell to a cluster")
    parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--grid", type=float, default=20.0, help="um between candidate sites")
    args = parser.parse_args()

    cells, srams, _ = read_def(args.def_file)
    cells = np.array(cells)
    zones = keep_out_zones(srams)

    # Cells in 10 um bins, weighted by their count, and the free area, so
    # that a cell placed later anywhere in the rows has a cluster in reach
    bins, counts = np.unique(np.round(cells / 10.0) * 10.0, axis=0, return_counts=True)
    area = grid(args.core, 10.0, zones)
    points = np.vstack([bins, area])
    weights = np.concatenate([counts.astype(float), np.full(len(area), AREA_WEIGHT)])
    sites = choose_sites(points, weights, grid(args.core, args.grid, zones), args.reach - PLACEMENT_ALLOWANCE)

    distances = (np.abs(points[:, None, 0] - sites[None, :, 0]) + np.abs(points[:, None, 1] - sites[None, :, 1]))
    reach = distances.min(axis=1).max()
    sites = sorted(map(tuple, sites), key=lambda p: (round(p[1]), p[0]))

    print(f"# Spare-cell cluster sites, generated by scripts/spare_sites.py from {args.source}.")
    print(f"# {len(sites)} clusters; every cell of that layout and every free place in the rows lies")
    print(f"# within {reach:.0f} um (x + y) of a site, against a reach of {args.reach:.0f} um. Sites in um.")
    print("set spare_sites {")
    for x, y in sites:
        print(f"    {{{x:.1f} {y:.1f}}}")
    print("}")
    print(f"spare_sites: {len(sites)} clusters, farthest place {reach:.0f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
