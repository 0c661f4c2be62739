#!/usr/bin/env python3
"""Current density of the supply nets against the kit's figures.

Reads the segment currents that the sign-off's drop analysis writes for each
supply net, finds the shape or via array of the final DEF under each segment,
and holds its current to the kit's figure for that width or cut count.
"""

import argparse
import collections
import csv
import os
import re
import sys

import em_limits

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.006
VIA_REACH = 3.0
FEED_TOLERANCE = 0.02
BIN = 20.0


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Shapes and via arrays, indexed by place

class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)
        self.count = 0

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[i, j].append((box, item))
        self.count += 1

    def at(self, x, y):
        for box, item in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, item


    def near(self, x, y, radius):
        found = []
        for i in range(int((x - radius) // BIN), int((x + radius) // BIN) + 1):
            for j in range(int((y - radius) // BIN), int((y + radius) // BIN) + 1):
                for box, item in self.bins.get((i, j), ()):
                    distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                    if distance <= radius:
                        found.append((distance, item))
        return found

    def along(self, x0, y0, x1, y1):
        seen = set()
        for i in range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1):
            for j in range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1):
                for box, item in self.bins.get((i, j), ()):
                    if id(box) not in seen:
                        seen.add(id(box))
                        yield box, item


def covering_width(index, x0, y0, x1, y1):
    """Width of the narrowest shape on the widest chain of abutting shapes
    that covers a straight segment, or None where the chain breaks."""
    vertical = x0 == x1
    fixed = x0 if vertical else y0
    start, end = sorted((y0, y1) if vertical else (x0, x1))
    pieces = []
    for box, kind in index.along(x0, y0, x1, y1):
        low, high = (box[0], box[2]) if vertical else (box[1], box[3])
        if low - TOLERANCE <= fixed <= high + TOLERANCE:
            first, last = (box[1], box[3]) if vertical else (box[0], box[2])
            pieces.append((first, last, high - low, kind))
    position, narrowest, kinds = start, None, []
    while position < end - TOLERANCE:
        options = [piece for piece in pieces if piece[0] - TOLERANCE <= position < piece[1] - TOLERANCE]
        if not options:
            return None, None
        first, last, width, kind = max(options, key=lambda piece: (piece[2], piece[1]))
        narrowest = width if narrowest is None else min(narrowest, width)
        kinds.append(kind)
        position = last
    return narrowest, kinds[0] if len(set(kinds)) == 1 else "joined " + " + ".join(sorted(set(kinds)))


def transform(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"macro orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def read_macros(lef_paths):
    """Macro name -> (size, {pin: [(layer, rect)]}) for every supply pin."""
    macros = {}
    for lef_path in lef_paths:
        try:
            text = open(lef_path).read()
        except OSError as error:
            fail(f"cannot read {lef_path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if not size:
                fail(f"macro {macro.group(1)} in {lef_path} has no size")
            pins = collections.defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        pins[pin.group(1)].append((layer, tuple(float(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        fail(f"supply pin {pin.group(1)} of {macro.group(1)} is a polygon")
            macros[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), dict(pins))
    if not macros:
        fail("no macro in " + " ".join(lef_paths))
    return macros


def read_def(def_path, nets, macros, block_macro):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{def_path} is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{def_path} has no units")
    scale = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for via in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = via.group(2)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        if not (layers and cut and spacing and enclosure):
            fail(f"via {via.group(1)} in {def_path} is not a generated array")
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = (cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))) / scale
        height = (rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))) / scale
        bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in enclosure.groups())
        metals = [(layers.group(1), width / 2 + bottom_x, height / 2 + bottom_y),
                  (layers.group(3), width / 2 + top_x, height / 2 + top_y)]
        vias[via.group(1)] = (layers.group(2), rows * cols, width, height, metals)

    shapes = collections.defaultdict(Index)
    arrays = collections.defaultdict(Index)
    via_list = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no SPECIALNETS")
    found = set()
    special_text = section.group(1)
    for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", special_text, re.M | re.S):
        net = statement.group(1)
        if net not in nets:
            continue
        found.add(net)
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement.group(2))[1:]:
            words = part.split()
            layer, width = words[0], int(words[1]) / scale
            points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)]
            via = re.search(r"\)\s+(\S+)\s*$", part.strip())
            if via and via.group(1) in vias:
                cut_layer, cuts, cut_width, cut_height, metals = vias[via.group(1)]
                x, y = points[0]
                for metal, half_width, half_height in metals:
                    shapes[net, metal].add((x - half_width, y - half_height, x + half_width, y + half_height),
                                           "via " + via.group(1))
                box = (x - cut_width / 2, y - cut_height / 2, x + cut_width / 2, y + cut_height / 2)
                entry = [net, cut_layer, cuts, (x, y), via.group(1), 0.0]
                arrays[net, cut_layer].add(box, len(via_list))
                via_list.append(entry)
            elif len(points) == 2:
                (x0, y0), (x1, y1) = points
                half = width / 2
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                shape = re.search(r"\+ SHAPE (\w+)", part)
                shapes[net, layer].add(box, shape.group(1).lower() if shape else "wire")
            elif re.search(r"\+ RECT", part) and len(points) == 2:
                shapes[net, layer].add(tuple(points[0] + points[1]), "rect")
            else:
                fail(f"{net} shape in {def_path} not read: {part.strip()[:80]}")
    if found != set(nets):
        fail(f"{def_path} has no special wiring of {sorted(set(nets) - found)}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        if pin.group(2) not in nets:
            continue
        for port in pin.group(3).split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place or place.group(3) != "N":
                fail(f"supply pin {pin.group(1)} in {def_path} has no upright place")
            origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) / scale for value in corners)
                shapes[pin.group(2), layer].add((x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]), "pin")

    # Supply pins of cells and SRAMs, on the nets that the special wiring names
    pin_nets = {}
    for net, connections in re.findall(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", special_text, re.M):
        if net in nets:
            for pin in re.findall(r"\( \* (\S+) \)", connections):
                pin_nets[pin] = net
    placed = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{def_path} places {len(components)} of its {section.group(1)} components")
    for component in components:
        name, master, x, y, orient = component
        if master not in macros:
            fail(f"cell {master} of {name} is in no LEF given")
        size, pins = macros[master]
        name = name.replace("\\", "")
        origin = (int(x) / scale, int(y) / scale)
        boxes = []
        for pin, rects in pins.items():
            net = pin_nets.get(pin)
            if net is None:
                continue
            for layer, rect in rects:
                box = transform(rect, origin, orient, size)
                label = ("macro " if master == block_macro else "cell ") + name
                shapes[net, layer].add(box, label)
                boxes.append((net, layer, box))
        if master == block_macro:
            placed[name] = boxes
    if not placed:
        fail(f"{def_path} places no {block_macro}")
    return shapes, arrays, via_list, placed


# Segment currents of the drop analysis

def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path} has no current header")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                fail(f"{path} line {number} not read: {','.join(row)[:80]}")
    if not rows:
        fail(f"{path} has no segment")
    return rows


def cut_between(order, lower, upper):
    if lower not in order or upper not in order:
        fail(f"layers {lower} and {upper} are not in the technology LEF")
    first, second = sorted((order.index(lower), order.index(upper)))
    if second - first != 2:
        fail(f"a via joins {lower} and {upper}, which are not neighbours")
    return order[first + 1]


def instance_power(path, names):
    power = {}
    total = 0.0
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = row["instance"].replace("\\", "")
                total += float(row["total_w"])
                if name in names:
                    power[name] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    missing = sorted(set(names) - set(power))
    if missing:
        fail(f"{path} has no power of {missing[0]}")
    return power, total


def read_sources(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        fail(f"{path} names no feed points")
    boxes = [(layer, tuple(int(value) / 1000 for value in corners))
             for layer, *corners in re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))]
    if not boxes:
        fail(f"{path} names no feed points")
    return boxes


def check(args):
    limits = em_limits.read_limits(args.tech_lef)
    order = [name for name in limits]
    derate = em_limits.derating()
    lef_macros = read_macros([args.cell_lef, args.macro_lef])
    macro_name = re.search(r"^MACRO\s+(\S+)", open(args.macro_lef).read(), re.M).group(1)
    shapes, arrays, via_list, macros = read_def(args.def_path, args.nets, lef_macros, macro_name)
    volts = re.search(r"_(\d+)p(\d+)V_", args.corner)
    if not volts:
        fail(f"corner {args.corner} names no supply")
    supply = float(f"{volts.group(1)}.{volts.group(2)}")

    worst = {}
    findings = []
    reached = set()
    totals = {}
    feeds = {}
    for net in args.nets:
        rows = read_currents(os.path.join(args.ir, f"{net}.current.csv"))
        sources = read_sources(os.path.join(args.ir, f"{net}.tcl"))
        feed_current = [0.0] * len(sources)
        source_index = Index()
        for index, (source_layer, box) in enumerate(sources):
            source_index.add(box, (source_layer, index))
        segments = 0
        for layer0, x0, y0, layer1, x1, y1, amps in rows:
            milliamps = amps * 1000
            inside0 = {index for _, (layer, index) in source_index.at(x0, y0) if layer == layer0}
            inside1 = {index for _, (layer, index) in source_index.at(x1, y1) if layer == layer1}
            for index in inside0 ^ inside1:
                feed_current[index] += milliamps
            if layer0 != layer1:
                cut_layer = cut_between(order, layer0, layer1)
                # The solver joins a via to nodes of its two layers that may
                # lie a few um off the array. The current goes to the array
                # nearest to either end, and to every array equally near.
                near = arrays[net, cut_layer].near(x0, y0, VIA_REACH) + arrays[net, cut_layer].near(x1, y1, VIA_REACH)
                if not near:
                    fail(f"{net} {cut_layer} current at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no via of the DEF")
                nearest = min(distance for distance, _ in near)
                for item in {item for distance, item in near if distance <= nearest + TOLERANCE}:
                    via_list[item][5] += milliamps
                    reached.add(item)
                continue
            segments += 1

            # The solver joins a cell's or an SRAM's supply pin to the grid by
            # a slanted segment, which is no drawn wire. We hold it to the
            # narrow side of the widest shape under either end.
            if x0 != x1 and y0 != y1:
                ends = [(min(box[2] - box[0], box[3] - box[1]), kind)
                        for x, y in ((x0, y0), (x1, y1)) for box, kind in shapes[net, layer0].at(x, y)]
                if not ends:
                    fail(f"{net} {layer0} link ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no shape of the DEF")
                width, kind = max(ends)
                ratio = milliamps / em_limits.limit_ma(limits, layer0, width_um=width)
                place = f"{net} link on {kind} w={width:.2f} ({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f})"
                record(worst, findings, layer0, place_class(layer0, kind), ratio, milliamps, place)
                continue
            widths = []
            for box, kind in shapes[net, layer0].at(x0, y0):
                if box[0] - TOLERANCE <= x1 <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y1 <= box[3] + TOLERANCE:
                    across = box[3] - box[1] if y0 == y1 and x0 != x1 else box[2] - box[0]
                    if x0 == x1 and y0 == y1:
                        across = min(box[2] - box[0], box[3] - box[1])
                    widths.append((across, kind))
            if widths:
                width, kind = max(widths, key=lambda entry: (entry[0], entry[1] == "pin"))
            else:
                width, kind = covering_width(shapes[net, layer0], x0, y0, x1, y1)
            if width is None:
                fail(f"{net} {layer0} segment ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no shape of the DEF")
            ratio = milliamps / em_limits.limit_ma(limits, layer0, width_um=width)
            place = f"{net} {kind} w={width:.2f} ({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f})"
            record(worst, findings, layer0, place_class(layer0, kind), ratio, milliamps, place)
        if segments == 0:
            fail(f"{net} has no wire segment in its current file")
        totals[net] = sum(feed_current)
        feeds[net] = (len(sources), max(feed_current))

    sram_pins = collections.defaultdict(Index)
    for boxes in macros.values():
        for net, layer, box in boxes:
            sram_pins[net, order[order.index(layer) + 1]].add(box, "macro")
    for net, cut_layer, cuts, (x, y), name, milliamps in via_list:
        ratio = milliamps / em_limits.limit_ma(limits, cut_layer, cuts=cuts)
        klass = "SRAM pin via arrays" if any(sram_pins[net, cut_layer].at(x, y)) else "via stacks"
        record(worst, findings, cut_layer, klass, ratio, milliamps, f"{net} {name} ({x:.1f}, {y:.1f}) {cuts} cuts")

    for layer in order:
        kind, figure, _ = limits[layer]
        if layer in worst and figure is None:
            fail(f"layer {layer} carries supply current and has no figure in the technology LEF")

    # SRAM supply: the workload's power over the supply, and the current that
    # the grid's via arrays bring to each SRAM's pins
    power, total_power = instance_power(args.power, list(macros))

    # Every array of the DEF carries current, and the feed points carry the
    # whole block's, or the current file is not whole.
    unreached = [via_list[item] for item in range(len(via_list)) if item not in reached]
    if unreached:
        net, cut_layer, cuts, (x, y), name, _ = unreached[0]
        fail(f"{len(unreached)} via arrays have no current, first {net} {name} at ({x:.1f}, {y:.1f})")
    expected = total_power / supply * 1000
    for net in args.nets:
        if abs(totals[net] / expected - 1) > FEED_TOLERANCE:
            fail(f"the feed points of {net} carry {totals[net]:.2f} mA, not the block's {expected:.2f} mA")
    sram_rows = []
    for name, boxes in sorted(macros.items()):
        grid = collections.defaultdict(float)
        pin_cuts = {order[order.index(layer) + 1] for _, layer, _ in boxes}
        for net, cut_layer, cuts, (x, y), via_name, milliamps in via_list:
            if cut_layer not in pin_cuts:
                continue
            for box_net, layer, box in boxes:
                if box_net == net and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    grid[net] += milliamps
                    break
        sram_rows.append((name, power[name] / supply * 1000, dict(grid)))

    write_reports(args, worst, findings, sram_rows, derate, limits, order)
    return findings, summary_rows(worst, limits, order), sram_rows, totals, feeds, derate


def place_class(layer, kind):
    kind = kind.removeprefix("link on ").removeprefix("joined ")
    if kind.startswith("macro"):
        return "SRAM supply pins"
    if kind == "pin":
        return "block supply pins"
    if kind == "ring":
        return "core ring"
    if kind == "stripe":
        return f"{layer} straps"
    if kind in ("followpin", "wire", "rect", "drcfill") or kind.startswith("cell"):
        return f"{layer} rails and cell pins" if layer == "Metal1" else f"{layer} patches"
    return f"{layer} via landings"


def record(worst, findings, layer, klass, ratio, milliamps, place):
    for key in (layer, klass):
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, milliamps, place)
    if ratio > 1.0:
        findings.append((layer, ratio, milliamps, place))


def summary_rows(worst, limits, order):
    layers = [key for key in order if key in worst]
    places = sorted(key for key in worst if key not in limits)
    return [(key, *worst[key]) for key in layers + places]


def write_reports(args, worst, findings, sram_rows, derate, limits, order):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "em_summary.tsv"), "w") as handle:
        handle.write("layer_or_place	worst_ma	ratio_105C	ratio_125C_estimate	place\n")
        for key, ratio, milliamps, place in summary_rows(worst, limits, order):
            handle.write(f"{key}\t{milliamps:.4f}\t{ratio:.4f}\t{ratio / derate:.4f}\t{place}\n")
    with open(os.path.join(args.out, "em_srams.tsv"), "w") as handle:
        handle.write("instance\tcurrent_ma_from_power\texpected_ma\tgrid_VDD_ma\tgrid_VSS_ma\n")
        for name, milliamps, grid in sram_rows:
            handle.write(f"{name}\t{milliamps:.3f}\t{args.sram_ma}\t{grid.get('VDD', 0):.3f}\t{grid.get('VSS', 0):.3f}\n")
    with open(os.path.join(args.out, "em_over.tsv"), "w") as handle:
        handle.write("layer\tratio\tcurrent_ma\tplace\n")
        for layer, ratio, milliamps, place in findings:
            handle.write(f"{layer}\t{ratio:.4f}\t{milliamps:.4f}\t{place}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--ir", required=True, help="the drop analysis folder with NET.current.csv and NET.tcl")
    parser.add_argument("--power", required=True, help="the power step's instances.tsv")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sram-ma", type=float, required=True, help="expected current of one SRAM")
    parser.add_argument("--sram-tolerance", type=float, default=0.25)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        over, worst, sram_rows, totals, feeds, derate = check(args)
    except (CheckError, em_limits.LimitError) as error:
        print(f"FAIL em: {error}")
        return 1

    print(f"Supply current density at {args.corner}, kit figures at 105 C, 125 C estimate x{derate:.3f}")
    print(f"{'layer or place':28} {'worst mA':>9} {'ratio':>7} {'125 C':>7}  place")
    for key, ratio, milliamps, place in worst:
        print(f"{key:28} {milliamps:9.4f} {ratio:7.4f} {ratio / derate:7.4f}  {place}")
    for net in args.nets:
        count, largest = feeds[net]
        print(f"{net}: {totals[net]:.2f} mA through {count} feed points, at most {largest:.2f} mA at one")
    status = 0
    for name, milliamps, grid in sram_rows:
        text = ", ".join(f"{net} vias {value:.3f} mA" for net, value in sorted(grid.items()))
        print(f"{name}: {milliamps:.3f} mA from its power, expected {args.sram_ma} mA; {text}")
        if abs(milliamps / args.sram_ma - 1) > args.sram_tolerance:
            print(f"FAIL em: {name} draws {milliamps:.3f} mA, not near the expected {args.sram_ma} mA for this clock and corner")
            status = 1
    if over:
        layer, ratio, milliamps, place = max(over, key=lambda item: item[1])
        print(f"FAIL em: {len(over)} segments or vias over the kit's figure, worst {layer} {ratio:.3f} at {place}")
        return 1
    if status:
        return 1
    layer, ratio, milliamps, place = max(worst, key=lambda item: item[1])
    print(f"PASS em: every supply segment and via within the kit's figure, worst {layer} at {ratio:.4f} "
          f"({ratio / derate:.4f} of the 125 C estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
