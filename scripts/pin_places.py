#!/usr/bin/env python3
"""Writes the signal pins of a DEF as place_pin commands.

    pin_places.py DEF SOURCE > TCL

Each signal pin keeps its layer, shape and place; supply pins are left to the
grid. SOURCE names the layout in the file's header. The flow sources the
result before its pin placement, so that a new layout keeps the pins of an
earlier one.
"""

import re
import sys

PIN = re.compile(
    r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;",
    re.S | re.M)


def number(value):
    """Microns to the database's 1/1000, without trailing zeros."""
    return f"{value:.4f}".rstrip("0").rstrip(".")


def read_pins(path):
    """Signal pins of a DEF as (name, layer, centre x, centre y, width, height) in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"pin_places: {path} has no UNITS or PINS section")
    scale = float(units.group(1))
    section = text[start:end]
    pins = []
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        found = PIN.match(entry.strip("\n") + ("" if entry.rstrip().endswith(";") else " ;"))
        if not found:
            sys.exit(f"pin_places: cannot read the pin entry: {entry.strip()[:120]}")
        name, _, layer, x0, y0, x1, y1, x, y, orientation = found.groups()
        if orientation != "N":
            sys.exit(f"pin_places: pin {name} has orientation {orientation}, not N")
        pins.append((name, layer,
                     (int(x) + (int(x0) + int(x1)) / 2) / scale, (int(y) + (int(y0) + int(y1)) / 2) / scale,
                     (int(x1) - int(x0)) / scale, (int(y1) - int(y0)) / scale))
    if not pins:
        sys.exit(f"pin_places: no signal pin in {path}")
    return pins


def place_pin(name, layer, x, y, width, height):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{number(x)} {number(y)}}} "
            f"-pin_size {{{number(width)} {number(height)}}}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_places.py DEF SOURCE")
    lines = [f"# Signal pins of {sys.argv[2]}, one place_pin each.",
             "# Written by scripts/pin_places.py from that layout's DEF: do not edit.",
             ""]
    lines += [place_pin(*pin) for pin in read_pins(sys.argv[1])]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
