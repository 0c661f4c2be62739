"""Write the sign-off's supply feed points where the chip's TopMetal2 straps
cross the block's TopMetal1 supply pins."""

import argparse
import re
import sys

# Chip straps over the block (doc/integration.rst, Supply straps): the full
# part's plan unless the command line gives another
STRAP_PITCH_UM = 200.0
FIRST_STRAP_UM = (100.0, 200.0)
STRAPS_PER_NET = 6
STRAP_WIDTH_UM = 10.0


def pin_columns(def_text, net):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        sys.exit("FAIL supply sources: the DEF gives no units")
    scale = float(units.group(1))
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M)
    if not special:
        sys.exit("FAIL supply sources: the DEF has no special nets")
    entry = re.search(rf"^\s*- {net} .*?;", special.group(0), re.S | re.M)
    if not entry:
        sys.exit(f"FAIL supply sources: no special net {net}")
    columns = []
    for shape in re.finditer(r"TopMetal1 (\d+) \+ SHAPE (?:STRIPE|RING) \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                             entry.group(0)):
        x_end = shape.group(2) if shape.group(4) == "*" else shape.group(4)
        if x_end != shape.group(2) or shape.group(5) == "*":
            continue
        x = int(shape.group(2)) / scale
        bottom, top = sorted((int(shape.group(3)) / scale, int(shape.group(5)) / scale))
        columns.append((x, bottom, top))
    if not columns:
        sys.exit(f"FAIL supply sources: {net} has no vertical TopMetal1 shape")
    return sorted(columns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=STRAP_PITCH_UM, help="um between straps of one net")
    parser.add_argument("--first", type=float, nargs=2, default=FIRST_STRAP_UM, metavar=("VDD", "VSS"),
                        help="y of each net's first strap, um")
    args = parser.parse_args()
    first = dict(zip(("VDD", "VSS"), args.first))
    text = open(args.def_file).read()

    lines = [
        "# Written by scripts/supply_sources.py from the routed DEF: the supply feed points",
        "# where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins.",
        f"# Straps {STRAP_WIDTH_UM:g} um wide, every {args.pitch:g} um for each net, "
        f"VDD from y = {first['VDD']:g} um and VSS from y = {first['VSS']:g} um.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        columns = pin_columns(text, net)
        rows = [first[net] + args.pitch * index for index in range(STRAPS_PER_NET)]
        points = []
        for y in rows:
            for x, bottom, top in columns:
                if not bottom <= y <= top:
                    sys.exit(f"FAIL supply sources: the {net} strap at y = {y:g} um misses the pin at x = {x:g} um")
                points.append(f'["TopMetal1", {x:.2f}, {y:.1f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"    {', '.join(points[start:start + 4])}," for start in range(0, len(points), 4))
        lines.append("]")
        print(f"{net}: {len(columns)} pins x {len(rows)} straps = {len(points)} feed points")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
