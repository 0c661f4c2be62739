#!/usr/bin/env python3
"""Splice the nets routed for a metal-only patch into the base layout's DEF.

The patch session writes its whole layout, but only the patched nets are taken
from it: every other line of the base DEF is kept as it is. The script fails if
the patch session's cells, pins or other nets' connections differ from the
base, since the patch may change wiring only.
"""
import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Header lines, sections as (count line, entries by name, order) and trailer."""
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    parts = {}
    index = 0
    header = []
    while index < len(lines):
        line = lines[index]
        word = line.split(" ", 1)[0]
        if word in SECTIONS and line.rstrip().endswith(";"):
            end = lines.index(f"END {word}", index)
            parts[word] = parse_entries(lines[index + 1:end], path, word)
            header.append(("section", word))
            index = end + 1
            continue
        header.append(("line", line))
        index += 1
    return header, parts


def parse_entries(lines, path, section):
    entries = {}
    order = []
    current = None
    for line in lines:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            if name in entries:
                sys.exit(f"FAIL: {path}: {section} has {name} twice")
            current = [line]
            entries[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
        else:
            sys.exit(f"FAIL: {path}: {section} starts with an unparsed line: {line!r}")
    for name in order:
        if not entries[name][-1].rstrip().endswith(";"):
            sys.exit(f"FAIL: {path}: {section} entry {name} does not end with ';'")
    return entries, order


def connections(entry):
    """A net's pins, without its wiring."""
    text = " ".join(entry)
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--patch", required=True, help="DEF written by the patch session")
    parser.add_argument("--nets", required=True, help="routed nets of the patch, and nets left without load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed, emptied, group = [], [], None
    with open(args.nets) as handle:
        for line in handle:
            line = line.strip()
            if line in ("# routed", "# emptied"):
                group = routed if line == "# routed" else emptied
            elif line:
                if group is None:
                    sys.exit(f"FAIL: {args.nets}: net before a group heading: {line}")
                group.append(line)
    if not routed:
        sys.exit(f"FAIL: {args.nets} lists no routed net")

    base_header, base = read_def(args.base)
    _, patch = read_def(args.patch)
    for section in SECTIONS:
        if section not in base or section not in patch:
            sys.exit(f"FAIL: {section} is missing from the base or the patch DEF")

    # Cells and pins must be the base's, line for line
    for section in ("COMPONENTS", "PINS"):
        if base[section] != patch[section]:
            changed = [name for name in base[section][1] if base[section][0].get(name) != patch[section][0].get(name)]
            sys.exit(f"FAIL: {section} differ from the base: {', '.join(changed[:5]) or 'order or count'}")

    base_nets, base_order = base["NETS"]
    patch_nets, patch_order = patch["NETS"]
    for name in routed:
        if name not in patch_nets:
            sys.exit(f"FAIL: routed net {name} is not in the patch DEF")
        if not any("ROUTED" in line for line in patch_nets[name]):
            sys.exit(f"FAIL: routed net {name} has no wiring in the patch DEF")
    for name in emptied:
        if name not in base_nets or name not in patch_nets or len(connections(patch_nets[name])) != 1:
            sys.exit(f"FAIL: emptied net {name} is not a base net left with its driver alone")

    # Every other net keeps its pins
    touched = set(routed) | set(emptied)
    for name in base_order:
        if name in touched:
            continue
        if name not in patch_nets:
            sys.exit(f"FAIL: net {name} is missing from the patch DEF")
        if connections(base_nets[name]) != connections(patch_nets[name]):
            sys.exit(f"FAIL: net {name} changed its pins but is not in the patch")
    extra = [name for name in patch_order if name not in base_nets and name not in touched]
    if extra:
        sys.exit(f"FAIL: the patch DEF has nets outside the patch: {', '.join(extra[:5])}")

    # Vias the router made for the patch
    base_vias, base_via_order = base["VIAS"]
    patch_vias, _ = patch["VIAS"]
    new_vias = []
    for name in routed:
        for word in set(" ".join(patch_nets[name]).split()):
            if word in patch_vias and word not in base_vias:
                new_vias.append(word)
    for via in sorted(set(new_vias)):
        base_vias[via] = patch_vias[via]
        base_via_order.append(via)

    nets = {name: base_nets[name] for name in base_order if name not in touched}
    order = list(base_order)
    for name in routed + emptied:
        nets[name] = patch_nets[name]
        if name not in base_nets:
            order.append(name)
    base["NETS"] = (nets, order)

    with open(args.out, "w") as out:
        for kind, value in base_header:
            if kind == "line":
                out.write(value + "\n")
                continue
            entries, entry_order = base[value]
            out.write(f"{value} {len(entry_order)} ;\n")
            for name in entry_order:
                out.write("\n".join(entries[name]) + "\n")
            out.write(f"END {value}\n")
    print(f"splice: {len(routed)} nets routed ({len(routed) - len([n for n in routed if n not in base_nets])} "
          f"rerouted, {len([n for n in routed if n not in base_nets])} new), {len(emptied)} left without load, "
          f"{len(set(new_vias))} new vias; {args.out}")


if __name__ == "__main__":
    main()
