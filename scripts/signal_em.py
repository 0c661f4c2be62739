#!/usr/bin/env python3
"""Average-current screen of the clock nets and the most heavily loaded signal nets.

Each screened net is charged once a clock cycle, I = C V f, and the whole of
that current is held against the kit's figure in every routed segment and via
of the net.
"""

import argparse
import os
import re
import sys
import time

import em_limits

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FIELDS = ["net", "group", "clock", "mhz", "wire_ff", "pin_ff", "total_ff", "current_ua",
          "workload_toggles_per_us", "workload_charges_per_cycle", "layer", "shape", "size",
          "count", "limit_ma", "ratio", "ratio_125c", "x_um", "y_um"]


class ScreenError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ScreenError(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# Timer table

def read_table(path):
    clocks = {"func": {}, "shift": {}}
    nets = {}
    liberty = []
    ended = False
    for number, line in enumerate(read_text(path, "timer table").splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 1:
            ended = True
        elif fields[0] == "liberty" and len(fields) == 2:
            liberty.append(os.path.basename(fields[1]))
        elif fields[0] == "clock" and len(fields) == 4 and fields[2] in clocks:
            clocks[fields[2]][fields[1]] = float(fields[3])
        elif fields[0] == "net" and len(fields) == 7:
            _, name, kind, launch, pin_ff, drivers, place = fields
            if name in nets:
                raise ScreenError(f"{path}:{number}: net {name} twice")
            nets[name] = {"kind": kind, "clocks": [] if launch == "-" else launch.split(","),
                          "pin_ff": float(pin_ff), "drivers": [] if drivers == "-" else drivers.split(","),
                          "place": None if place == "-" else tuple(float(value) for value in place.split(","))}
        else:
            raise ScreenError(f"{path}:{number}: unread line '{line[:80]}'")
    if not ended:
        raise ScreenError(f"{path} ends before its last line")
    if not clocks["func"] or not clocks["shift"]:
        raise ScreenError(f"{path} lacks the clocks of a mode")
    if not liberty:
        raise ScreenError(f"{path} names no Liberty")
    return clocks, nets, liberty


# Extraction

def read_spef(path):
    """Total capacitance of each net in fF."""
    names = {}
    totals = {}
    scale = None
    open_net = None
    in_map = False
    for number, line in enumerate(read_text(path, "SPEF").splitlines(), 1):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                raise ScreenError(f"{path}:{number}: unread unit '{line}'")
            scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            if open_net is not None:
                raise ScreenError(f"{path}:{number}: net {open_net} has no *END")
            if len(fields) != 3 or scale is None:
                raise ScreenError(f"{path}:{number}: unread line '{line[:80]}'")
            try:
                value = float(fields[2])
            except ValueError:
                raise ScreenError(f"{path}:{number}: unread capacitance '{fields[2]}'")
            open_net = plain(names.get(fields[1], fields[1]))
            totals[open_net] = value * scale
        elif line.startswith("*END"):
            if open_net is None:
                raise ScreenError(f"{path}:{number}: *END outside a net")
            open_net = None
        elif re.match(r"^\*[A-Z]", line):
            in_map = False
        elif in_map and re.match(r"^\*\d", line):
            fields = line.split()
            if len(fields) != 2:
                raise ScreenError(f"{path}:{number}: unread name '{line[:80]}'")
            names[fields[0]] = fields[1]
    if open_net is not None:
        raise ScreenError(f"{path} ends inside net {open_net}")
    if not totals:
        raise ScreenError(f"{path} holds no net")
    return totals


# Via definitions

def read_lef_vias(path, limits):
    """Via name -> (cut layer, cuts, bottom metal, top metal)."""
    vias = {}
    text = read_text(path, "technology LEF")
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        layer = None
        cuts = {}
        metals = []
        for line in match.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER":
                layer = words[1]
                if layer in limits and limits[layer][0] == "wire" and layer not in metals:
                    metals.append(layer)
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                if layer not in limits:
                    raise ScreenError(f"via {match.group(1)} has layer {layer}, which the technology LEF lacks")
                if limits[layer][0] == "cut":
                    cuts[layer] = cuts.get(layer, 0) + 1
        if len(cuts) == 1 and len(metals) == 2:
            cut_layer, count = next(iter(cuts.items()))
            vias[match.group(1)] = (cut_layer, count, metals[0], metals[1])
    return vias


RULE_VALUES = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
               "ORIGIN": 2, "OFFSET": 4}


def read_def_vias(lines, limits, path):
    vias = {}
    statements = " ".join(lines).replace(";", " ; ").split(" ; ")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ScreenError(f"{path}: unread via definition '{statement[:60]}'")
        name = words[1]
        values = {}
        shapes = {}
        position = 2
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words):
                raise ScreenError(f"{path}: via {name} has unread text '{words[position]}'")
            keyword = words[position + 1]
            if keyword in RULE_VALUES:
                values[keyword] = words[position + 2:position + 2 + RULE_VALUES[keyword]]
                position += 2 + RULE_VALUES[keyword]
            elif keyword in ("RECT", "POLYGON"):
                layer = words[position + 2]
                shapes[layer] = shapes.get(layer, 0) + 1
                position += 3
                while position < len(words) and words[position] != "+":
                    position += 1
            elif keyword == "MASK":
                position += 3
            else:
                raise ScreenError(f"{path}: via {name} has an unread keyword + {keyword}")
        if "LAYERS" in values:
            bottom, cut, top = values["LAYERS"]
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            vias[name] = (cut, rows * columns, bottom, top)
        else:
            cuts = {layer: count for layer, count in shapes.items() if limits.get(layer, ("",))[0] == "cut"}
            metals = [layer for layer in shapes if limits.get(layer, ("",))[0] == "wire"]
            if len(cuts) != 1 or len(metals) != 2:
                raise ScreenError(f"{path}: via {name} has no cut layer between two metals")
            cut, count = next(iter(cuts.items()))
            vias[name] = (cut, count, metals[0], metals[1])
    return vias


# Routing

class Routing:
    """Every wire and via of one net, as (layer, shape, width or cuts, x, y)."""

    __slots__ = ("use", "rule", "shapes", "patches")

    def __init__(self):
        self.use = "SIGNAL"
        self.rule = None
        self.shapes = []
        self.patches = 0

    def add(self, layer, shape, size, place):
        self.shapes.append((layer, shape, size, place[0], place[1]))

    def worst(self, driver):
        """Narrowest wire and fewest-cut via on each layer, the one nearest the driver first."""
        worst = {}
        for layer, shape, size, x, y in self.shapes:
            distance = abs(x - driver[0]) + abs(y - driver[1]) if driver else 0
            entry = worst.get(layer)
            if entry is None:
                worst[layer] = [shape, size, 1, (x, y), distance]
                continue
            entry[2] += 1
            if (size, distance) < (entry[1], entry[4]):
                entry[1], entry[3], entry[4] = size, (x, y), distance
        return {layer: entry[:4] for layer, entry in worst.items()}


def section(lines, name, path):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"^END\s+{name}\b", line):
            return start, index
    if start is None:
        raise ScreenError(f"{path} has no {name} section")
    raise ScreenError(f"{path} ends inside its {name} section")


def read_def(path, limits, vias):
    """Routing of every net, and the DEF units per um."""
    lines = read_text(path, "DEF").splitlines()
    units = None
    for line in lines[:50]:
        match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = float(match.group(1))
    if units is None:
        raise ScreenError(f"{path} gives no distance units")

    vias = dict(vias)
    if any(line.startswith("VIAS ") for line in lines):
        first, last = section(lines, "VIAS", path)
        vias.update(read_def_vias(lines[first + 1:last], limits, path))

    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        first, last = section(lines, "NONDEFAULTRULES", path)
        rule = None
        for line in lines[first + 1:last]:
            words = line.split()
            if words[:1] == ["-"]:
                rule = rules.setdefault(words[1], {})
            elif rule is not None and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rule[words[2]] = int(words[words.index("WIDTH") + 1]) / units

    first, last = section(lines, "NETS", path)
    declared = int(lines[first].split()[1])
    words = " ".join(lines[first + 1:last]).replace(";", " ; ").split()
    del lines
    nets = {}
    position = 0
    while position < len(words):
        if words[position] != "-" or ";" not in words[position:position + 100000]:
            raise ScreenError(f"{path}: unread NETS text at '{' '.join(words[position:position + 6])}'")
        end = words.index(";", position)
        reader = NetReader(words[position + 1:end], units, rules, vias, limits, path)
        if reader.name in nets:
            raise ScreenError(f"{path}: net {reader.name} twice")
        nets[reader.name] = reader.routing
        position = end + 1
    if len(nets) != declared:
        raise ScreenError(f"{path} declares {declared} nets and holds {len(nets)}")
    return nets, units


class NetReader:
    def __init__(self, words, units, rules, vias, limits, path):
        self.name = plain(words[0])
        self.routing = Routing()
        self.rules = rules
        self.vias = vias
        self.limits = limits
        self.path = path
        wires = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                position = words.index(")", position) + 1
            elif word == "+" and position + 2 < len(words):
                keyword = words[position + 1]
                if keyword == "USE":
                    self.routing.use = words[position + 2]
                    position += 3
                elif keyword == "NONDEFAULTRULE":
                    self.routing.rule = words[position + 2]
                    if self.routing.rule not in rules:
                        self.fail(f"names rule {self.routing.rule}, which the DEF lacks")
                    position += 3
                elif keyword in ("SOURCE", "WEIGHT"):
                    position += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    following = position + 2
                    while following < len(words) and words[following] != "+":
                        following += 1
                    wires.append(words[position + 2:following])
                    position = following
                else:
                    self.fail(f"has an unread keyword + {keyword}")
            else:
                self.fail(f"has unread text '{word}'")

        widths = rules.get(self.routing.rule, {})
        for wire in wires:
            piece = []
            for word in wire + ["NEW"]:
                if word == "NEW":
                    self.walk(piece, widths)
                    piece = []
                else:
                    piece.append(word)

    def fail(self, text):
        raise ScreenError(f"{self.path}: net {self.name} {text}")

    def walk(self, piece, widths):
        limits = self.limits
        if not piece:
            self.fail("has an empty wire")
        layer = piece[0]
        if layer not in limits:
            raise ScreenError(f"net {self.name} is routed on {layer}, which the technology LEF lacks")
        width = widths.get(layer, limits[layer][2])
        point = None
        position = 1
        while position < len(piece):
            word = piece[position]
            if word == "(":
                close = piece.index(")", position)
                values = piece[position + 1:close]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    self.fail(f"has an unread point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    if x != point[0] and y != point[1]:
                        self.fail(f"has a diagonal wire at {point}")
                    if not width:
                        self.fail(f"has a {layer} wire of no width")
                    self.routing.add(layer, "wire", width, point)
                point = (x, y)
                position = close + 1
            elif word == "RECT":
                # A patch lies over the wire or pin that it widens and carries no current of its own.
                if point is None or piece[position + 1:position + 2] != ["("] or piece[position + 6:position + 7] != [")"]:
                    self.fail("has an unread patch")
                self.routing.patches += 1
                position += 7
            elif word == "VIRTUAL":
                point = None
                position = piece.index(")", position) + 1
            elif word == "MASK":
                position += 2
            elif word == "TAPER":
                width = limits[layer][2]
                position += 1
            elif word == "TAPERRULE":
                width = self.rules.get(piece[position + 1], {}).get(layer, limits[layer][2])
                position += 2
            elif word in self.vias:
                if point is None:
                    self.fail(f"places via {word} at no point")
                cut, cuts, bottom, top = self.vias[word]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    self.fail(f"has via {word} on {layer}")
                self.routing.add(cut, "cut", cuts, point)
                width = widths.get(layer, limits[layer][2])
                position += 1
                if position < len(piece) and piece[position] in ORIENTATIONS:
                    position += 1
            else:
                self.fail(f"has unread routing '{word}'")


# Workload activity

def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path, "activity").splitlines():
        match = pattern.match(line)
        if match:
            rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        raise ScreenError(f"{path} holds no activity")
    return rates


# Screen

def fastest(clocks, periods):
    known = [name for name in clocks if name in periods]
    if not known:
        return None
    return min(known, key=lambda name: periods[name])


def screen(args):
    limits = em_limits.read_limits(args.tech_lef)
    derating = em_limits.derating()
    clocks, table, liberty = read_table(args.table)
    wire_ff = read_spef(args.spef)
    routed, units = read_def(args.def_file, limits, read_lef_vias(args.tech_lef, limits))
    rates = read_activity(args.activity)

    missing = sorted(set(table) - set(routed))
    if missing:
        raise ScreenError(f"{len(missing)} nets of the timer are not in {args.def_file}, first {missing[0]}")
    unknown = sorted(name for name, routing in routed.items()
                     if routing.use == "CLOCK" and table.get(name, {}).get("kind") != "clock")
    if unknown:
        raise ScreenError(f"{len(unknown)} clock nets of the DEF are on no clock network of the timer, "
                          f"first {unknown[0]}")

    # Screened nets and their clocks
    func = clocks["func"]
    shift = clocks["shift"]
    core = fastest(func, func)
    shift_clock = fastest(shift, shift)
    totals = {name: wire_ff.get(name, 0.0) + entry["pin_ff"] for name, entry in table.items()}
    heavy = sorted((name for name, entry in table.items() if entry["kind"] == "signal"),
                   key=lambda name: -totals[name])[:args.heaviest]
    screened = {}
    for name, entry in table.items():
        if entry["kind"] == "clock":
            clock = fastest(entry["clocks"], func)
            if clock is None:
                raise ScreenError(f"clock net {name} has no clock of the functional mode")
            screened[name] = ("clock", clock, 1e3 / func[clock])
        elif entry["kind"] == "shift":
            screened[name] = ("shift", f"{shift_clock} (shift)", 1e3 / shift[shift_clock])
    for name in heavy:
        clock = fastest(table[name]["clocks"], func)
        if clock is None:
            # No clock launches data onto the net in operation, so we take the fastest.
            screened[name] = ("heaviest", f"{core} (unclocked)", 1e3 / func[core])
        else:
            screened[name] = ("heaviest", clock, 1e3 / func[clock])

    # Current and ratios
    problems = []
    rows = []
    layers = {}
    patches = 0
    no_activity = 0
    for name in sorted(screened):
        group, clock, mhz = screened[name]
        entry = table[name]
        routing = routed[name]
        if wire_ff.get(name, 0.0) <= 0.0:
            problems.append(f"net {name} has no capacitance in {args.spef}")
            continue
        if not routing.shapes:
            problems.append(f"net {name} has no routing in {args.def_file}")
            continue
        patches += routing.patches
        total = totals[name]
        current_ma = total * 1e-15 * args.voltage * mhz * 1e6 * 1e3
        toggle_rates = [rates[driver] for driver in entry["drivers"] if driver in rates]
        if toggle_rates:
            toggles = max(toggle_rates)
            toggle_text = f"{toggles / 1e6:.3f}"
            charge_text = f"{toggles / 2.0 / (mhz * 1e6):.4f}"
        else:
            no_activity += 1
            toggle_text = charge_text = "none"
        driver = entry["place"] and (entry["place"][0] * units, entry["place"][1] * units)
        for layer, (shape, size, count, place) in routing.worst(driver).items():
            try:
                if shape == "wire":
                    limit = em_limits.limit_ma(limits, layer, width_um=size)
                else:
                    limit = em_limits.limit_ma(limits, layer, cuts=size)
            except em_limits.LimitError as error:
                raise ScreenError(str(error))
            ratio = current_ma / limit
            x_um, y_um = place[0] / units, place[1] / units
            rows.append((ratio, [name, group, clock, f"{mhz:.3f}", f"{wire_ff[name]:.3f}", f"{entry['pin_ff']:.3f}",
                                 f"{total:.3f}", f"{current_ma * 1e3:.4f}", toggle_text, charge_text, layer, shape,
                                 f"{size:g}", str(count), f"{limit:.4f}", f"{ratio:.5f}",
                                 f"{ratio / derating:.5f}", f"{x_um:.3f}", f"{y_um:.3f}"]))
            if layer not in layers or ratio > layers[layer][0]:
                layers[layer] = (ratio, name, shape, size, limit, current_ma, x_um, y_um)
            if ratio > 1.0:
                unit = "um" if shape == "wire" else "cuts"
                problems.append(f"net {name} over its limit on {layer}, {current_ma:.4f} mA through {size:g} "
                                f"{unit} against {limit:.3f} mA (ratio {ratio:.3f} at {x_um:.2f}, {y_um:.2f} um)")

    # Report tables
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "signal_em.tsv"), "w") as report:
        report.write("\t".join(FIELDS) + "\n")
        for _, row in sorted(rows, key=lambda item: -item[0]):
            report.write("\t".join(row) + "\n")
    order = list(limits)
    with open(os.path.join(args.out, "layers.tsv"), "w") as report:
        report.write("layer\tfigure\tunit\tworst_ratio\tworst_ratio_125c\tnet\tsize\tlimit_ma\tcurrent_ma\tx_um\ty_um\n")
        for layer in sorted(layers, key=order.index):
            ratio, name, shape, size, limit, current_ma, x_um, y_um = layers[layer]
            unit = "mA/um" if shape == "wire" else "mA/cut"
            report.write(f"{layer}\t{limits[layer][1]:g}\t{unit}\t{ratio:.5f}\t{ratio / derating:.5f}\t{name}\t"
                         f"{size:g}\t{limit:.4f}\t{current_ma:.5f}\t{x_um:.3f}\t{y_um:.3f}\n")

    # Every other switching signal net holds less charge than the lightest of
    # the heaviest, at no faster clock, on no narrower wire than the layer's
    # default and no fewer than one cut.
    smallest = min(em_limits.limit_ma(limits, layer, width_um=width, cuts=1)
                   for layer, (kind, figure, width) in limits.items()
                   if figure is not None and (kind == "cut" or width))
    floor_ff = totals[heavy[-1]] if heavy else 0.0
    rest_ratio = floor_ff * 1e-15 * args.voltage * 1e9 / func[core] * 1e3 / smallest

    groups = {}
    for group, _, _ in screened.values():
        groups[group] = groups.get(group, 0) + 1
    return {"clocks": clocks, "liberty": liberty, "smallest": smallest, "floor_ff": floor_ff,
            "rest_ratio": rest_ratio, "core": core, "groups": groups, "layers": layers, "order": order, "rows": rows,
            "problems": problems, "derating": derating, "limits": limits, "patches": patches,
            "no_activity": no_activity, "heavy": heavy, "totals": totals, "screened": screened}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="nets, clocks and pin loads from signal_em_nets.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="extraction for the wire capacitance")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF with the current figures")
    parser.add_argument("--activity", required=True, help="the workload's activity from the sign-off's power step")
    parser.add_argument("--voltage", type=float, default=1.32)
    parser.add_argument("--heaviest", type=int, default=50, help="signal nets taken by total capacitance")
    parser.add_argument("--out", required=True, help="folder for signal_em.tsv and layers.tsv")
    args = parser.parse_args()
    if args.heaviest < 1:
        print("FAIL signal em: --heaviest must take at least one signal net")
        return 1

    started = time.time()
    try:
        result = screen(args)
    except (ScreenError, em_limits.LimitError) as error:
        print(f"FAIL signal em: {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL signal em: cannot read the inputs: {error}")
        return 1

    derating = result["derating"]
    func = result["clocks"]["func"]
    shift = result["clocks"]["shift"]
    groups = result["groups"]
    print(f"Signal nets, average current at {args.voltage:.2f} V and one charge per clock cycle")
    print(f"Wire capacitance from {args.spef}, pin capacitance from {', '.join(result['liberty'])}")
    print("Clocks: " + ", ".join(f"{name} {1e3 / period:.1f} MHz" for name, period in func.items())
          + "; shift mode " + ", ".join(f"{name} {1e3 / period:.1f} MHz" for name, period in shift.items()))
    print(f"Screened: {groups.get('clock', 0)} clock nets, {groups.get('heaviest', 0)} heaviest signal nets "
          f"(from {result['totals'][result['heavy'][-1]]:.1f} fF), {groups.get('shift', 0)} nets of the test controls")
    print(f"Kit figures hold at 105 C; the 125 C column is an estimate, x{derating:.3f} "
          f"(Black, {em_limits.ACTIVATION_EV} eV, n = {em_limits.CURRENT_EXPONENT:g})")
    print(f"{'layer':10} {'figure':>12} {'ratio':>8} {'125 C':>8}  {'current mA':>10}  {'size':>6}  net, place um")
    for layer in sorted(result["layers"], key=result["order"].index):
        ratio, name, shape, size, limit, current_ma, x_um, y_um = result["layers"][layer]
        unit = "mA/um" if shape == "wire" else "mA/cut"
        figure = f"{result['limits'][layer][1]:g} {unit}"
        print(f"{layer:10} {figure:>12} {ratio:8.4f} {ratio / derating:8.4f}  {current_ma:10.5f}  {size:>6g}  "
              f"{name} at {x_um:.2f}, {y_um:.2f}")
    print("Worst nets:")
    seen = set()
    worst_of_group = {}
    for ratio, row in sorted(result["rows"], key=lambda item: -item[0]):
        worst_of_group.setdefault(row[1], (ratio, row))
        if row[0] in seen or len(seen) == 5:
            continue
        seen.add(row[0])
        print(f"  {row[0]} ({row[1]}, {row[2]}, {row[6]} fF, {row[7]} uA, workload {row[9]} charges a cycle): "
              f"{row[10]} {ratio:.4f}")
    for group in ("clock", "heaviest", "shift"):
        if group in worst_of_group:
            ratio, row = worst_of_group[group]
            print(f"Worst {group} net: {row[0]} ({row[2]}, {row[6]} fF, {row[7]} uA) {row[10]} {ratio:.4f}")
    print(f"Every other switching signal net is under {result['floor_ff']:.1f} fF, so under ratio "
          f"{result['rest_ratio']:.4f} even at {result['core']}'s rate through the smallest limit, "
          f"{result['smallest']:.3f} mA")
    print(f"{result['patches']} patches of the screened nets are left out, and {result['no_activity']} nets "
          f"have no workload activity at their driver")
    print(f"Report: {os.path.join(args.out, 'signal_em.tsv')}, {os.path.join(args.out, 'layers.tsv')}, "
          f"{time.time() - started:.1f} s")

    problems = result["problems"]
    for problem in problems[:10]:
        print(f"FAIL signal em: {problem}")
    if problems:
        print(f"FAIL signal em: {len(problems)} faults among {len(result['screened'])} screened nets")
        return 1
    worst_layer = max(sorted(result["layers"], key=result["order"].index),
                      key=lambda layer: result["layers"][layer][0])
    ratio, name = result["layers"][worst_layer][:2]
    print(f"PASS signal em: {len(result['screened'])} nets within the kit's figures, worst {worst_layer} "
          f"{ratio:.4f} on {name} ({ratio / derating:.4f} against the 125 C estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
