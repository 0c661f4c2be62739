"""Replaces the metal fill of the kit-filled copy with the flow's density fill,
off the SRAMs, inside the die's edge margin and never on TopMetal2."""

import argparse
import pathlib

import klayout.db as db

from fill_common import fail, read_top, write_filled

# GDS layer and filler datatype of each layer the flow's fill replaces
FLOW_LAYERS = {
    "Metal1": (8, 22),
    "Metal2": (10, 22),
    "Metal3": (30, 22),
    "Metal4": (50, 22),
    "Metal5": (67, 22),
    "TopMetal1": (126, 22),
}
# Layers whose fill stays the kit filler's
KIT_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22)}
TOPMETAL2_FILL = (134, 22)
DIE_BOUNDARY = (189, 4)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the copy filled by scripts/fill_copy.py")
    parser.add_argument("--fills", required=True, help="fill list of flow/density_fill.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", required=True, help="cell name of the SRAM macro")
    parser.add_argument("--macro-margin", type=float, default=5.0)
    parser.add_argument("--edge-margin", type=float, default=3.0)
    parser.add_argument("--drop", action="append", default=[], choices=sorted(FLOW_LAYERS),
                        help="leave this layer without the flow's fill")
    return parser.parse_args()


def read_fill_list(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"list: no file or an empty file {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 3 or header[:2] != ["#", "dbu"] or not header[2].isdigit():
        fail(f"list: {path}: first line is not '# dbu N'")
    units = int(header[2])
    boxes = {name: [] for name in FLOW_LAYERS}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not all(field.lstrip("-").isdigit() for field in fields[1:]):
            fail(f"list: {path}:{number}: unread line '{line}'")
        if fields[0] not in FLOW_LAYERS:
            fail(f"list: {path}:{number}: fill on layer {fields[0]}, which is not planned")
        x0, y0, x1, y1 = (int(field) for field in fields[1:])
        if x1 <= x0 or y1 <= y0:
            fail(f"list: {path}:{number}: empty box")
        boxes[fields[0]].append((x0, y0, x1, y1))
    return units, boxes


def main():
    arguments = parse_arguments()
    pathlib.Path(arguments.out).unlink(missing_ok=True)

    layout, top = read_top(arguments.gds)
    dbu = layout.dbu

    die = db.Region(top.shapes(layout.layer(*DIE_BOUNDARY))).bbox()
    if die.empty():
        fail(f"{arguments.gds}: no die boundary on layer {DIE_BOUNDARY[0]}/{DIE_BOUNDARY[1]}")
    if not db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2_FILL))).is_empty():
        fail(f"{arguments.gds}: TopMetal2 fill in the input")
    for name, (layer, datatype) in KIT_LAYERS.items():
        if db.Region(top.shapes(layout.layer(layer, datatype))).is_empty():
            fail(f"{arguments.gds}: no kit fill on {name}; the input is not the kit-filled copy")

    macros = [instance.bbox() for instance in top.each_inst() if instance.cell.name == arguments.macro]
    if not macros:
        fail(f"{arguments.gds}: no instance of {arguments.macro} in {top.name}")
    margin = int(round(arguments.macro_margin / dbu))
    keep_out = db.Region()
    for box in macros:
        keep_out.insert(box.enlarged(margin, margin))
    keep_out.merge()
    edge = int(round(arguments.edge_margin / dbu))
    inside = db.Region(die.enlarged(-edge, -edge))

    units, boxes = read_fill_list(arguments.fills)
    scale = 1.0 / (units * dbu)

    counts = {}
    kit_removed = {}
    left_out = {}
    for name, (layer, datatype) in FLOW_LAYERS.items():
        shapes = top.shapes(layout.layer(layer, datatype))
        kit_removed[name] = shapes.size()
        shapes.clear()
        fill = db.Region()
        if name not in arguments.drop:
            for x0, y0, x1, y1 in boxes[name]:
                fill.insert(db.Box(*(int(round(value * scale)) for value in (x0, y0, x1, y1))))
        placed = fill.inside(inside).outside(keep_out).not_interacting(keep_out)
        left_out[name] = fill.count() - placed.count()
        shapes.insert(placed)
        counts[name] = placed.count()

    print(f"{len(macros)} instances of {arguments.macro} kept out with {arguments.macro_margin} um, "
          f"fill {arguments.edge_margin} um inside the die {die.to_dtype(dbu)}")
    print(f"{'layer':<10} {'kit fill removed':>17} {'flow fill':>10} {'left out':>9}")
    for name in FLOW_LAYERS:
        print(f"{name:<10} {kit_removed[name]:>17} {counts[name]:>10} {left_out[name]:>9}")
    for name, (layer, datatype) in KIT_LAYERS.items():
        print(f"{name:<10} kit fill kept: {top.shapes(layout.layer(layer, datatype)).size()}")

    write_filled(layout, counts, arguments.out, "flow fill shapes")


if __name__ == "__main__":
    main()
