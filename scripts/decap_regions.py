#!/usr/bin/env python3
"""Decap cells of a layout by region, with area, leakage and capacitance.

    decap_regions.py DEF --liberty TYP.lib --capacitance CELL=FF [CELL=FF ...]
                     [--power-mw MW --volts V --mhz F]

Regions come from the cell names that the flow gives (decap_REGION_N).
Area and leakage are the Liberty's; the capacitance of each cell is given,
as scripts/decap_capacitance.py measures it. With the standard cells' power,
the table ends with the charge they switch each cycle.
"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+decap_(\w+?)_\d+\s+(\S+)\s", re.M)


def liberty_figures(path, cells):
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text).group(1)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[unit]
    figures = {}
    for cell in cells:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\n  \}" % re.escape(cell), text, re.S)
        if not match:
            sys.exit(f"decap_regions: {cell} is not in {path}")
        area = float(re.search(r"\barea\s*:\s*([\d.]+)", match.group(1)).group(1))
        leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", match.group(1)).group(1)) * scale
        figures[cell] = (area, leakage)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--capacitance", nargs="+", required=True, metavar="CELL=FF")
    parser.add_argument("--power-mw", type=float, help="standard cells' power on the workload")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--mhz", type=float, default=140.0)
    args = parser.parse_args()

    capacitance = {}
    for entry in args.capacitance:
        cell, value = entry.split("=")
        capacitance[cell] = float(value)
    text = open(args.def_file).read()
    counts = collections.Counter((region, cell) for region, cell in COMPONENT.findall(text))
    if not counts:
        sys.exit(f"decap_regions: no decap_REGION_N cell in {args.def_file}")
    unknown = {cell for _, cell in counts} - set(capacitance)
    if unknown:
        sys.exit(f"decap_regions: no capacitance given for {', '.join(sorted(unknown))}")
    figures = liberty_figures(args.liberty, capacitance)

    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for region in sorted({region for region, _ in counts}):
        cells = sum(count for (r, _), count in counts.items() if r == region)
        area = sum(count * figures[cell][0] for (r, cell), count in counts.items() if r == region)
        leakage = sum(count * figures[cell][1] for (r, cell), count in counts.items() if r == region)
        farads = sum(count * capacitance[cell] for (r, cell), count in counts.items() if r == region)
        rows.append([region, f"{cells}", f"{area:.0f}", f"{leakage / 1e3:.1f}", f"{farads / 1e3:.0f}"])
        totals = [totals[0] + cells, totals[1] + area, totals[2] + leakage, totals[3] + farads]
    rows.append(["total", f"{totals[0]}", f"{totals[1]:.0f}", f"{totals[2] / 1e3:.1f}", f"{totals[3] / 1e3:.0f}"])
    header = ["region", "cells", "area um2", "leakage uW", "capacitance pF"]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)

    if args.power_mw:
        charge = args.power_mw * 1e-3 / (args.volts * args.mhz * 1e6)
        switched = charge / args.volts
        print(f"\nThe standard cells switch {charge * 1e12:.0f} pC a cycle ({switched * 1e12:.0f} pF at "
              f"{args.volts} V); the decaps hold {totals[3] / 1e3 / (switched * 1e12):.1f} times that "
              f"capacitance, and one cycle's charge drawn from them alone would lower the supply by "
              f"{charge / (totals[3] * 1e-15) * 1e3:.0f} mV.")


if __name__ == "__main__":
    main()
