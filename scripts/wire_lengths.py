#!/usr/bin/env python3
"""Wire length per layer and vias of the listed nets of a routed DEF.

Prints one line for each net that the fix session routed, with its length in
um on each routing layer and its via count, and a total line.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_nets(path):
    names = []
    group = None
    for line in open(path):
        line = line.strip()
        if line.startswith("# "):
            group = line[2:]
        elif line and group == "routed":
            names.append(line)
    if not names:
        sys.exit(f"FAIL wire lengths: {path} lists no routed net")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    entries = {}
    for entry in section.split(";"):
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if match:
            entries[match.group(1)] = entry

    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    totals = collections.Counter()
    rows = []
    for name in routed_nets(args.nets):
        entry = entries.get(name)
        if entry is None:
            sys.exit(f"FAIL wire lengths: no net {name} in {args.def_file}")
        lengths = collections.Counter()
        vias = 0
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in POINT.findall(piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            tail = POINT.sub(" ", piece).split()[1:]
            vias += sum(1 for word in tail if re.match(r"^(Via|via|M\d|TopVia)", word))
        totals.update(lengths)
        totals["vias"] += vias
        rows.append((name, lengths, vias))

    print("# Wire of the nets that the fix routed, um by layer, written by scripts/wire_lengths.py")
    print(f"{'net':44s} " + " ".join(f"{layer:>8s}" for layer in layers) + f" {'total':>8s} {'vias':>5s}")
    for name, lengths, vias in rows:
        print(f"{name:44s} " + " ".join(f"{lengths[layer]:8.1f}" for layer in layers)
              + f" {sum(lengths.values()):8.1f} {vias:5d}")
    print(f"{'total':44s} " + " ".join(f"{totals[layer]:8.1f}" for layer in layers)
          + f" {sum(totals[layer] for layer in layers):8.1f} {totals['vias']:5d}")


if __name__ == "__main__":
    main()
