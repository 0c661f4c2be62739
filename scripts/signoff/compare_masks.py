#!/usr/bin/env python3
"""Compare two GDS files layer by layer, for the masks a change needs.

    compare_masks.py --before A.gds --after B.gds --top CELL --layers LAYERS.lyp
                     [--may-change Metal1,Via1,...] [--report FILE]

Each layer and datatype of either file is flattened from the top cell and the
two are XORed. The table gives the shapes and the area that differ. With
--may-change, the script fails if a layer outside that list differs, or if
nothing differs at all. Prints PASS or FAIL lines; exits 1 on a fault.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        sys.exit(f"FAIL masks: no layer names read from {path}")
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL masks: {path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties with the kit's layer names")
    parser.add_argument("--may-change", default="", help="layers (drawing names) that may differ")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top, before_layers = read(args.before, args.top)
    after, after_top, after_layers = read(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"FAIL masks: database units differ ({before.dbu} and {after.dbu})")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        regions = []
        for layout, top, layers in ((before, before_top, before_layers), (after, after_top, after_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        texts = [
            sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layers[key])).each())
            if key in layers else []
            for layout, top, layers in ((before, before_top, before_layers), (after, after_top, after_layers))
        ]
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((name, key, regions[0].count(), regions[1].count(), difference.count(),
                     difference.area() * before.dbu * before.dbu, texts[0] != texts[1]))

    allowed = {name for name in args.may_change.split(",") if name}
    faults = []
    lines = [f"# {args.before} against {args.after}, top cell {args.top}",
             f"{'layer':24} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'differ':>7} {'area um2':>10} texts"]
    for name, key, count_before, count_after, differ, area, texts_differ in rows:
        changed = differ > 0 or texts_differ
        lines.append(f"{name:24} {key[0]:>3}/{key[1]:<3} {count_before:14} {count_after:13} {differ:7} {area:10.3f} "
                     f"{'differ' if texts_differ else 'same'}")
        if allowed and changed and name.split(".")[0] not in allowed:
            faults.append(f"{name} ({key[0]}/{key[1]}) differs: {differ} shapes, {area:.3f} um2")
    changed_masks = sorted({name for name, _, _, _, differ, _, texts_differ in rows if differ or texts_differ})
    lines.append(f"masks that differ: {', '.join(changed_masks) if changed_masks else 'none'}")
    if allowed and not changed_masks:
        faults.append("no layer differs")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL masks: {len(faults)} faults")
        return 1
    if allowed:
        print(f"PASS masks: only {', '.join(sorted(allowed))} may differ, and only such layers do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
