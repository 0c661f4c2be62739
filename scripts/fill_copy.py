"""Fills a copy of the block's GDS with the kit's filler, off the SRAMs and off TopMetal2."""

import argparse
import os
import pathlib
import subprocess
import time

import klayout.db as db

from fill_common import fail, read_top, write_filled

# GDS layer, filler datatype and no-fill datatype of each planned layer
FILL_LAYERS = {
    "Activ": (1, 22, 23),
    "GatPoly": (5, 22, 23),
    "Metal1": (8, 22, 23),
    "Metal2": (10, 22, 23),
    "Metal3": (30, 22, 23),
    "Metal4": (50, 22, 23),
    "Metal5": (67, 22, 23),
    "TopMetal1": (126, 22, 23),
}
TOPMETAL2_FILL = (134, 22)
SEAL_RING = (39, 0)
DIE_BOUNDARY = (189, 4)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", required=True, help="cell name of the SRAM macro")
    parser.add_argument("--macro-margin", type=float, default=5.0)
    parser.add_argument("--edge-margin", type=float, default=3.0)
    parser.add_argument("--drop", action="append", default=[], choices=sorted(FILL_LAYERS),
                        help="keep the filler off this layer")
    parser.add_argument("--timeout", type=float, default=5400.0)
    return parser.parse_args()


def temporary_layers():
    layers = [SEAL_RING, TOPMETAL2_FILL]
    for layer, filler, no_fill in FILL_LAYERS.values():
        layers += [(layer, filler), (layer, no_fill)]
    return layers


def shapes_of(layout, top, layer, datatype):
    return top.shapes(layout.layer(layer, datatype))


# Temporary ring and keep-outs
def prepare(arguments, work):
    layout, top = read_top(arguments.gds)
    dbu = layout.dbu

    die = db.Region(shapes_of(layout, top, *DIE_BOUNDARY)).bbox()
    if die.empty():
        fail(f"{arguments.gds}: no die boundary on layer {DIE_BOUNDARY[0]}/{DIE_BOUNDARY[1]}")

    # The copy's ring, no-fill and filler layers are cleared after the fill, so
    # the input must hold none of its own.
    for layer, datatype in temporary_layers():
        if not db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).is_empty():
            fail(f"{arguments.gds}: shapes on layer {layer}/{datatype} before the fill")

    macros = [instance.bbox() for instance in top.each_inst() if instance.cell.name == arguments.macro]
    if not macros:
        fail(f"{arguments.gds}: no instance of {arguments.macro} in {top.name}")

    # The kit's macros fill the ring's hole. We keep it 3 um inside the die
    # edge, the TopMetal1 fill spacing, so that the chip's wires along the
    # block's edge never meet fill closer than the kit's fill rules allow.
    ring_width = int(round(10.0 / dbu))
    edge = int(round(arguments.edge_margin / dbu))
    ring = db.Region(die.enlarged(ring_width, ring_width)) - db.Region(die.enlarged(-edge, -edge))
    shapes_of(layout, top, *SEAL_RING).insert(ring)

    # SRAM keep-outs
    margin = int(round(arguments.macro_margin / dbu))
    keep_out = db.Region()
    for box in macros:
        keep_out.insert(box.enlarged(margin, margin))
    keep_out.merge()
    for name, (layer, _, no_fill) in FILL_LAYERS.items():
        blocked = db.Region(die) if name in arguments.drop else keep_out
        shapes_of(layout, top, layer, no_fill).insert(blocked)

    prepared = work / "prepared.gds"
    layout.write(str(prepared))
    print(f"{len(macros)} instances of {arguments.macro} kept out with {arguments.macro_margin} um, "
          f"fill {arguments.edge_margin} um inside the die {die.to_dtype(dbu)}")
    return prepared, macros, {cell.name for cell in layout.each_cell()}


# The kit's filler
def run_filler(prepared, work, timeout, options):
    pdk_root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    klayout_path = pdk_root / "ihp-sg13g2/libs.tech/klayout"
    filler = klayout_path / "tech/scripts/filler.py"
    if not filler.is_file():
        fail(f"no filler script at {filler}")
    raw = work / "filled_raw.gds"
    raw.unlink(missing_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(klayout_path))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(filler), "-rd", f"output_file={raw}"]
    for option in options:
        command += ["-rd", option]
    command.append(str(prepared))
    log_path = work / "filler.log"
    start = time.monotonic()
    with log_path.open("w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            fail(f"the kit's filler ran past {timeout:.0f} s (log {log_path})")
    print(f"kit's filler: {time.monotonic() - start:.0f} s, exit {result.returncode}, log {log_path}")
    if result.returncode != 0 or not raw.is_file():
        fail(f"the kit's filler failed (exit {result.returncode}, log {log_path})")
    return raw


# Fill into the top cell
def finish(arguments, raw, macros, cells_before):
    layout, top = read_top(raw)

    # The filler places its patterns as instances of new cells. We move their
    # shapes into the top cell, since the GDS may only gain shapes there.
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name not in cells_before]
    flat = {}
    for layer, datatype, _ in FILL_LAYERS.values():
        index = layout.layer(layer, datatype)
        flat[index] = db.Region()
        flat[index].insert(top.begin_shapes_rec(index))
    topmetal2 = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2_FILL))).count()
    layout.delete_cells(fill_cells)
    for index, region in flat.items():
        top.shapes(index).insert(region)

    for layer, datatype in [SEAL_RING, TOPMETAL2_FILL] + [(layer, no_fill) for layer, _, no_fill in FILL_LAYERS.values()]:
        shapes_of(layout, top, layer, datatype).clear()

    remaining = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2_FILL))).count()
    if remaining:
        fail(f"TopMetal2: {remaining} fill shapes left")

    sram = db.Region()
    for box in macros:
        sram.insert(box)
    counts = {}
    for name, (layer, datatype, _) in FILL_LAYERS.items():
        fill = db.Region(shapes_of(layout, top, layer, datatype))
        counts[name] = fill.count()
        over = (fill & sram).count()
        if over:
            fail(f"{name}: {over} fill shapes over an SRAM")

    return layout, counts, topmetal2


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.out).parent / "fill_work"
    work.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).unlink(missing_ok=True)

    prepared, macros, cells_before = prepare(arguments, work)
    # With both dropped, the kit's Activ and GatPoly step has nothing to fill,
    # and it takes most of the filler's time.
    options = ["no_activ"] if {"Activ", "GatPoly"} <= set(arguments.drop) else []
    raw = run_filler(prepared, work, arguments.timeout, options)
    layout, counts, topmetal2_removed = finish(arguments, raw, macros, cells_before)

    print(f"{'layer':<10} {'fill shapes':>12}")
    for name, count in counts.items():
        print(f"{name:<10} {count:>12}")
    print(f"{'TopMetal2':<10} {0:>12}  ({topmetal2_removed} removed)")

    write_filled(layout, counts, arguments.out, "shapes")


if __name__ == "__main__":
    main()
