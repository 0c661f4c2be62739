"""What the fill steps share: their failure line, reading the block's top
cell, and the end of a step, which fails on a planned layer without fill."""

import sys

import klayout.db as db


def fail(message):
    print(f"FAIL fill {message}")
    sys.exit(1)


def read_top(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def write_filled(layout, counts, out, what):
    """Writes the filled copy, or fails on each planned layer left empty."""
    empty = [name for name, count in counts.items() if count == 0]
    for name in empty:
        print(f"FAIL fill {name}: no fill shapes")
    if empty:
        sys.exit(1)
    layout.write(str(out))
    print(f"PASS fill: {sum(counts.values())} {what} on {len(counts)} layers in {out}")
