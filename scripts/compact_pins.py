#!/usr/bin/env python3
"""Writes the compact part's signal pins as place_pin commands.

    compact_pins.py DEF SOURCE --from-config FULL.mk --to-config COMPACT.mk > TCL

Every pin of DEF (release 3.0's final layout) keeps its edge, layer, shape
and order along the edge. Pins on the north and south edges move from the
full outline's spine to the compact spine, and pins on the west and east
edges from its logic band to the compact band, by the same linear map, and
are then pushed apart to the layer's pin pitch on its track grid. The spine
and band are found from each outline as flow/macros.tcl places the SRAMs.
"""

import argparse
import math
import re
import sys

from flow_settings import read_settings
from pin_places import number, place_pin, read_pins

SRAM_SIZE = (702.83, 136.97)
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
EDGE_CLEARANCE = 2.52
# Track pitch and the pitch between pins of each pin layer (um)
TRACKS = {"Metal2": (0.48, 0.96), "Metal3": (0.42, 0.84)}
# Pin centres lie this far inside the die edge.
PIN_INSET = 0.36


def snap(value, origin, pitch, up):
    steps = (value - origin) / pitch
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return origin + steps * pitch


def outline(path):
    """Die, spine (x) and band (y) of an outline, with the SRAMs and their
    halos placed as flow/macros.tcl places them."""
    settings = read_settings(path)
    die = [float(v) for v in settings["DIE_AREA"].split()]
    left, bottom, right, top = [float(v) for v in settings["CORE_AREA"].split()]
    top = bottom + math.floor((top - bottom) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
    channel = float(settings["SRAM_CHANNEL"])
    halo = float(settings["SRAM_HALO"])
    width, height = SRAM_SIZE

    east = snap(right - width, left, SITE_WIDTH, False)
    spine = (left + width + halo, east - halo)

    next_upper = snap(bottom + height + channel, bottom, ROW_HEIGHT, True) + EDGE_CLEARANCE
    previous_upper = snap(top - height - EDGE_CLEARANCE, bottom, ROW_HEIGHT, False)
    previous_lower = snap(previous_upper - channel - height, bottom, ROW_HEIGHT, False)
    band = (next_upper + height + halo, previous_lower - halo)
    return die, spine, band


def edge_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def pack(positions, old_span, new_span, pitch, track):
    """Maps positions from one span to the other and pushes them apart to
    the pitch on the track grid, in their order, inside the new span."""
    scale = (new_span[1] - new_span[0]) / (old_span[1] - old_span[0])
    low = math.ceil(new_span[0] / track - 1e-6)
    high = math.floor(new_span[1] / track + 1e-6)
    step = round(pitch / track)
    if (len(positions) - 1) * step > high - low:
        sys.exit(f"compact_pins: {len(positions)} pins do not fit in {new_span[1] - new_span[0]:.1f} um")
    tracks = [round((new_span[0] + (p - old_span[0]) * scale) / track) for p in positions]
    for index in range(len(tracks)):
        floor = low if index == 0 else tracks[index - 1] + step
        tracks[index] = max(tracks[index], floor)
    for index in reversed(range(len(tracks))):
        ceiling = high if index == len(tracks) - 1 else tracks[index + 1] - step
        tracks[index] = min(tracks[index], ceiling)
    return [t * track for t in tracks]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("source")
    parser.add_argument("--from-config", required=True)
    parser.add_argument("--to-config", required=True)
    args = parser.parse_args()

    old_die, old_spine, old_band = outline(args.from_config)
    new_die, new_spine, new_band = outline(args.to_config)
    pins = read_pins(args.def_file)

    edges = {}
    for pin in pins:
        edges.setdefault(edge_of(pin[2], pin[3], old_die), []).append(pin)

    lines = [f"# Signal pins of the compact part, one place_pin each, in the edge order of {args.source}.",
             "# Written by scripts/compact_pins.py from that layout's DEF: do not edit.",
             f"# Spine {number(new_spine[0])} to {number(new_spine[1])} um, "
             f"band {number(new_band[0])} to {number(new_band[1])} um.",
             ""]
    places = []
    for edge in ("north", "south", "west", "east"):
        group = edges.get(edge, [])
        if not group:
            continue
        across = edge in ("north", "south")
        layers = {pin[1] for pin in group}
        if len(layers) != 1 or next(iter(layers)) not in TRACKS:
            sys.exit(f"compact_pins: {edge} pins on layers {sorted(layers)}")
        track, pitch = TRACKS[next(iter(layers))]
        group.sort(key=lambda pin: pin[2] if across else pin[3])
        positions = [pin[2] if across else pin[3] for pin in group]
        old_span, new_span = (old_spine, new_spine) if across else (old_band, new_band)
        if min(positions) < old_span[0] - 1e-6 or max(positions) > old_span[1] + 1e-6:
            sys.exit(f"compact_pins: {edge} pins of {args.def_file} leave the full outline's "
                     f"{'spine' if across else 'band'}")
        packed = pack(positions, old_span, new_span, pitch, track)
        fixed = {"north": new_die[3] - PIN_INSET, "south": new_die[1] + PIN_INSET,
                 "west": new_die[0] + PIN_INSET, "east": new_die[2] - PIN_INSET}[edge]
        for pin, position in zip(group, packed):
            x, y = (position, fixed) if across else (fixed, position)
            places.append((pin[0], pin[1], x, y, pin[4], pin[5]))
        print(f"compact_pins: {len(group)} {edge} pins from {number(packed[0])} to {number(packed[-1])} um",
              file=sys.stderr)

    lines += [place_pin(*place) for place in sorted(places)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
