"""Holds a placed cheju_mc DEF and the layout settings to the floorplan and
scan targets: outline and utilization, SRAM places, halos, pin sides,
routing layers and scan chains."""

import argparse
import collections
import pathlib
import re
import sys

from flow_settings import SettingError, band, numbers, read_settings

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TARGET_ASPECT = 1.5
# A channel comes out wider than set, because the macro script snaps the
# SRAMs to the rows and lifts each upper bank off its row boundary.
CHANNEL_UNDER_UM = 5.0
CHANNEL_OVER_UM = 10.0
HALO_UNDER_UM = 0.5
SPARE_PREFIX = "spare_"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ("Metal2", "Metal5")
CORE_CHAINS = 8
PIN_SIDES = [
    ("fill_*", "north"),
    ("node_*", "west"),
    ("pix_*", "east"),
    ("clk_*", "south"),
    ("rst_*", "south"),
    ("ring_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

Cell = collections.namedtuple("Cell", "width height pins")
Component = collections.namedtuple("Component", "name master x y orient")
Pin = collections.namedtuple("Pin", "name net direction layer x y")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = Cell(0.0, 0.0, {})
            elif macro and words[0] == "SIZE":
                cells[macro] = cells[macro]._replace(width=float(words[1]), height=float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro].pins[pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                cells[macro].pins[pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                cells[macro].pins[pin][1] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


def statements(text, section):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not place:
            continue
        name = unescape(words[1])
        components[name] = Component(name, words[2], float(place.group(1)) / units,
                                     float(place.group(2)) / units, place.group(3))

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        if special:
            continue
        pins[name] = Pin(name, unescape(net.group(1)) if net else None, direction.group(1) if direction else None,
                         layer.group(1) if layer else None,
                         float(place.group(1)) / units if place else None,
                         float(place.group(2)) / units if place else None)

    blockages = []
    for match in re.finditer(r"- PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        blockages.append([float(value) / units for value in match.groups()])

    special_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|\+ RECT)\s+(\S+)", entry))

    nets = {}
    signal_layers = set()
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "signal_layers": signal_layers, "nets": nets}


def floorplan_limits(settings, source, checks):
    """Bands and bounds from the flow's settings, None where a setting is
    missing or unreadable."""
    readers = {
        "utilization": lambda: band(settings, "FLOORPLAN_UTILIZATION", source),
        "channel": lambda: numbers(settings, "SRAM_CHANNEL", 1, source)[0],
        "halo": lambda: numbers(settings, "SRAM_HALO", 1, source)[0],
    }
    limits = {}
    for name, reader in readers.items():
        try:
            limits[name] = reader()
        except SettingError as error:
            limits[name] = None
            checks.result("settings", False, str(error))
    if limits["channel"] is not None:
        limits["channel"] = (limits["channel"] - CHANNEL_UNDER_UM, limits["channel"] + CHANNEL_OVER_UM)
    if limits["halo"] is not None:
        limits["halo"] -= HALO_UNDER_UM
    return limits


def netlist_area(path, cells):
    area = 0.0
    count = 0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", pathlib.Path(path).read_text(), re.M):
        cell = cells.get(match.group(1))
        if cell:
            area += cell.width * cell.height
            count += 1
    return area, count


def bbox(component, cells):
    cell = cells[component.master]
    width, height = cell.width, cell.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_outline(design, settings, limits, cells, netlist, checks):
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows))
    heights = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core = (core[0], core[1], core[2], core[3] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    design["core"] = core
    design["row_height"] = row_height

    aspect = width / height
    checks.result("outline", abs(aspect - TARGET_ASPECT) <= 0.05 * TARGET_ASPECT,
                  f"core {width:.1f} x {height:.1f} um, {aspect:.3f} wide to high, target {TARGET_ASPECT}")

    margin = min(core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    checks.result("margin", margin >= 17.0,
                  f"{margin:.2f} um between core and die for the supply ring, at least 17 needed")

    try:
        die_setting = [float(word) for word in settings.get("DIE_AREA", "").split()]
        core_setting = [float(word) for word in settings.get("CORE_AREA", "").split()]
    except ValueError:
        die_setting, core_setting = [], []
    checks.result("outline settings", len(die_setting) == 4 and len(core_setting) == 4,
                  f"DIE_AREA {settings.get('DIE_AREA', 'unset')}, CORE_AREA {settings.get('CORE_AREA', 'unset')}")
    if len(die_setting) == 4:
        checks.result("die as set", all(abs(a - b) < 0.01 for a, b in zip(die, die_setting)),
                      f"die {' '.join(f'{v:g}' for v in die)}, DIE_AREA {' '.join(f'{v:g}' for v in die_setting)}")
    if netlist and limits["utilization"] is not None:
        area, count = netlist_area(netlist, cells)
        utilization = 100.0 * area / (width * height)
        low, high = limits["utilization"]
        checks.result("utilization at the floorplan", low <= utilization <= high,
                      f"{utilization:.1f}% of the core for {count} synthesized cells and macros, "
                      f"{low:g} to {high:g}% wanted")
    placed = sum(cells[c.master].width * cells[c.master].height for c in design["components"].values()
                 if c.master in cells)
    print(f"note: the placed design fills {100.0 * placed / (width * height):.1f}% of the core")


def check_macros(design, limits, cells, checks):
    core = design["core"]
    srams = [c for c in design["components"].values() if c.master == SRAM]
    checks.result("macro count", len(srams) == 8, f"{len(srams)} instances of {SRAM}")
    places = {}
    for sram in srams:
        match = re.search(r"u_window_(prev|next)[./]u_bank_r([01])_w([01])[./]", sram.name)
        if not match:
            checks.result("macro name", False, f"{sram.name} is in no window bank")
            continue
        places[match.groups()] = (sram, bbox(sram, cells))
    if len(places) != 8:
        checks.result("macro banks", False, f"{len(places)} distinct banks found")
        return places

    middle = (core[1] + core[3]) / 2
    row_height = design["row_height"]
    for (window, row, word), (sram, box) in sorted(places.items()):
        wanted = "N" if row == "0" else "FS"
        checks.result(f"orientation {sram.name}", sram.orient == wanted,
                      f"{sram.orient}, wanted {wanted} ({'R0' if row == '0' else 'MX'}, pins toward the channel)")
        north = box[1] > middle
        checks.result(f"window side {sram.name}", north == (window == "prev"),
                      f"{'north' if north else 'south'} half, the {window} window belongs "
                      f"{'north' if window == 'prev' else 'south'}")
        if word == "0":
            ok = abs(box[0] - core[0]) < 1.0
            where = f"left edge {box[0]:.2f}, core {core[0]:.2f}"
        else:
            ok = abs(core[2] - box[2]) < 1.0
            where = f"right edge {box[2]:.2f}, core {core[2]:.2f}"
        checks.result(f"column {sram.name}", ok, f"word parity {word}: {where}")
        if window == "prev" and row == "0":
            checks.result(f"north edge {sram.name}", core[3] - box[3] < row_height,
                          f"top {box[3]:.2f}, core top {core[3]:.2f}")
        if window == "next" and row == "1":
            checks.result(f"south edge {sram.name}", box[1] - core[1] < row_height,
                          f"bottom {box[1]:.2f}, core bottom {core[1]:.2f}")

    if limits["channel"] is None:
        return places
    low, high = limits["channel"]
    for window in ("prev", "next"):
        for word in ("0", "1"):
            upper = places[(window, "0", word)][1]
            lower = places[(window, "1", word)][1]
            channel = upper[1] - lower[3]
            checks.result(f"channel {window} w{word}", low <= channel <= high,
                          f"{channel:.2f} um between the facing pin edges")
    return places


def covers(blockage, area):
    return (blockage[0] <= area[0] + 0.01 and blockage[1] <= area[1] + 0.01 and
            blockage[2] >= area[2] - 0.01 and blockage[3] >= area[3] - 0.01)


def check_halos(design, halo_um, cells, places, checks):
    core = design["core"]
    halos = []
    for (window, row, word), (sram, box) in sorted(places.items()):
        left = max(core[0], box[0] - halo_um)
        right = min(core[2], box[2] + halo_um)
        if row == "0":
            halo = (left, box[1], right, min(core[3], box[3] + halo_um))
            pin_side = (box[0], box[1] - 1.0, box[2], box[1])
        else:
            halo = (left, max(core[1], box[1] - halo_um), right, box[3])
            pin_side = (box[0], box[3], box[2], box[3] + 1.0)
        halos.append((sram.name, halo, box))
        held = any(covers(blockage, halo) for blockage in design["blockages"])
        checks.result(f"halo {sram.name}", held, f"{halo_um} um kept free on the three sides away from the pins")
        open_channel = not any(covers(blockage, pin_side) for blockage in design["blockages"])
        checks.result(f"channel open {sram.name}", open_channel, "no blockage over the pin edge")

    row_ys = {round(row[1], 3) for row in design["rows"]}
    inside = 0
    in_halo = 0
    on_rows = 0
    cell_count = 0
    for component in design["components"].values():
        if component.master == SRAM or component.master not in cells:
            continue
        cell_count += 1
        on_rows += round(component.y, 3) in row_ys
        cell = cells[component.master]
        x = component.x + cell.width / 2
        y = component.y + cell.height / 2
        for name, halo, box in halos:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                inside += 1
                break
            if halo[0] < x < halo[2] and halo[1] < y < halo[3]:
                in_halo += 1
                break

    # Global placement leaves the buffers of its timing repair where their
    # nets were, so a few cells may still lie on an SRAM until legalization.
    legal = on_rows == cell_count
    allowed = 0 if legal else cell_count // 100
    stage = "legalized" if legal else "before legalization"
    checks.result("cells off the SRAMs", inside <= allowed,
                  f"{inside} of {cell_count} cells centred on an SRAM, at most {allowed} {stage}")
    checks.result("cells off the halos", in_halo <= allowed,
                  f"{in_halo} of {cell_count} cells centred in a halo, at most {allowed} {stage}")


def side_of(pin, die):
    distances = {"west": abs(pin.x - die[0]), "east": abs(pin.x - die[2]),
                 "south": abs(pin.y - die[1]), "north": abs(pin.y - die[3])}
    return min(distances, key=distances.get)


def check_pins(design, places, checks):
    die = design["die"]
    west = [box[2] for (window, row, word), (sram, box) in places.items() if word == "0"]
    east = [box[0] for (window, row, word), (sram, box) in places.items() if word == "1"]
    spine = (max(west), min(east)) if west and east else (die[0], die[2])
    for pattern, wanted in PIN_SIDES:
        names = [name for name in design["pins"] if re.fullmatch(pattern.replace("*", ".*"), name)]
        if not names:
            checks.result(f"pins {pattern}", False, "no such pins")
            continue
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin.x is None:
                wrong.append(f"{name} unplaced")
                continue
            side = side_of(pin, die)
            if side != wanted:
                wrong.append(f"{name} on {side}")
            elif wanted in ("north", "south") and not spine[0] <= pin.x <= spine[1]:
                wrong.append(f"{name} off the spine")
        checks.result(f"pins {pattern}", not wrong,
                      f"{len(names)} on the {wanted} edge" if not wrong else ", ".join(wrong[:5]))


def check_layers(design, settings, checks):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.result("routing layers", (low, high) == SIGNAL_LAYERS,
                  f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    allowed = LAYERS[:LAYERS.index(SIGNAL_LAYERS[1]) + 1]
    pins = {pin.layer for pin in design["pins"].values() if pin.layer}
    wires = design["signal_layers"]
    bad = sorted(layer for layer in pins | wires if layer not in allowed)
    checks.result("signal layers", not bad, f"pins on {sorted(pins)}, wires on {sorted(wires) or 'none yet'}")
    checks.result("TopMetal2 free", "TopMetal2" not in design["special_layers"],
                  f"supply shapes on {sorted(design['special_layers'])}")


class Netlist:
    def __init__(self, design, cells):
        self.components = design["components"]
        self.cells = cells
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin) and design["pins"][pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        component = self.components.get(inst)
        return self.cells.get(component.master) if component else None

    def direction(self, inst, pin):
        cell = self.master(inst)
        if not cell or pin not in cell.pins:
            return None
        return cell.pins[pin][0]

    def repeater(self, inst):
        cell = self.master(inst)
        if not cell:
            return None
        signals = [(name, info[0]) for name, info in cell.pins.items() if info[1] not in ("POWER", "GROUND")]
        inputs = [name for name, direction in signals if direction == "INPUT"]
        outputs = [name for name, direction in signals if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def is_scan_flop(self, inst):
        cell = self.master(inst)
        return bool(cell and "SCD" in cell.pins and "SCE" in cell.pins)

    def scan_targets(self, net, seen=None):
        """Scan inputs and output ports that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for inst, pin in self.sinks.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD" and self.is_scan_flop(inst):
                found.append((inst, pin))
            else:
                repeater = self.repeater(inst)
                if repeater and pin == repeater[0]:
                    output = self.net_of.get((inst, repeater[1]))
                    if output:
                        found.extend(self.scan_targets(output, seen))
        return found

    def source_port(self, inst, pin):
        """The input port that drives a pin through repeaters, if any."""
        net = self.net_of.get((inst, pin))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            repeater = self.repeater(source)
            if not repeater:
                return None
            net = self.net_of.get((source, repeater[0]))
        return None

    def forced_by(self, inst, pin, port, depth=0):
        """The value that a pin takes with the port at 1 whatever the other
        inputs do, through buffers, inverters and simple gates, or None."""
        net = self.net_of.get((inst, pin))
        if net is None or net not in self.driver or depth > 40:
            return None
        source, source_pin = self.driver[net]
        if source == "PIN":
            return 1 if source_pin == port else None
        component = self.components.get(source)
        kind = re.match(r"sg13g2_(buf|inv|dlygate\w*|and|nand|or|nor)\d?_", component.master) if component else None
        if not kind:
            return None
        cell = self.master(source)
        inputs = [name for name, info in cell.pins.items() if info[0] == "INPUT" and info[1] not in ("POWER", "GROUND")]
        values = [self.forced_by(source, name, port, depth + 1) for name in inputs]
        gate = kind.group(1)
        if gate in ("buf",) or gate.startswith("dlygate"):
            return values[0]
        if gate == "inv":
            return None if values[0] is None else 1 - values[0]
        if gate in ("and", "nand"):
            value = 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
        else:
            value = 1 if 1 in values else (0 if all(v == 0 for v in values) else None)
        if value is None or gate in ("and", "or"):
            return value
        return 1 - value

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            cell = self.master(source)
            if cell and "CLK" in cell.pins:
                net = self.net_of.get((source, "CLK"))
                continue
            repeater = self.repeater(source)
            if not repeater:
                return None
            net = self.net_of.get((source, repeater[0]))
        return None


def reads_sram(netlist, flop):
    driver = netlist.driver.get(netlist.net_of.get((flop, "D")))
    return bool(driver and driver[1].startswith("B_DOUT"))


def check_scan(design, cells, checks):
    netlist = Netlist(design, cells)
    flops = [name for name in design["components"] if netlist.is_scan_flop(name)]
    plain = [c.name for c in design["components"].values()
             if c.master in cells and "CLK" in cells[c.master].pins and "Q" in cells[c.master].pins
             and not netlist.is_scan_flop(c.name)]
    checks.result("scan flops", bool(flops) and not plain,
                  f"{len(flops)} scan flops, {len(plain)} plain flops {plain[:3] if plain else ''}".strip())
    gates = [c.name for c in design["components"].values()
             if c.master in cells and {"GCLK", "SCE"} <= set(cells[c.master].pins)]

    # Spare flops and gates hold no function: their test enables stay on ties.
    spares = [name for name in flops + gates if name.startswith(SPARE_PREFIX)]
    flops = [name for name in flops if not name.startswith(SPARE_PREFIX)]
    gates = [name for name in gates if not name.startswith(SPARE_PREFIX)]
    driven = [name for name in spares if netlist.source_port(name, "SCE") is not None]
    checks.result("spares off scan", not driven,
                  f"{len(spares)} spare flops and gates, their test enables on ties" if not driven
                  else f"{len(driven)} spares with a test enable from a port, such as {', '.join(driven[:3])}")
    # A gate that the memory self-test also opens takes scan_en through an OR
    # with the run flag; scan_en at 1 must still hold its test enable at 1.
    off = [name for name in flops if netlist.source_port(name, "SCE") != "scan_en"]
    shared = [name for name in gates if netlist.source_port(name, "SCE") != "scan_en"]
    off += [name for name in shared if netlist.forced_by(name, "SCE", "scan_en") != 1]
    shared = [name for name in shared if name not in off]
    checks.result("test enables", not off,
                  f"{len(flops)} flops and {len(gates)} clock gates on scan_en"
                  f"{f', {len(shared)} of the gates through logic that scan_en forces open' if shared else ''}" if not off
                  else f"{len(off)} not on scan_en, such as {', '.join(off[:3])}")
    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    stitched = any(any(inst != "PIN" for inst, pin in netlist.scan_targets(design["pins"][name].net))
                   for name in inputs if design["pins"][name].net)
    if not stitched:
        print(f"note: no scan chain is stitched yet ({len(flops)} scan flops); chain checks skipped")
        return
    checks.result("chain count", len(inputs) == CORE_CHAINS + 1, f"{len(inputs)} scan inputs")

    used = collections.Counter()
    for index, name in enumerate(inputs):
        chain = []
        net = design["pins"][name].net
        end = None
        problem = None
        while net and problem is None:
            targets = netlist.scan_targets(net)
            flops_next = [inst for inst, pin in targets if inst != "PIN"]
            ports = [pin for inst, pin in targets if inst == "PIN" and pin.startswith("scan_out")]
            if len(flops_next) + len(ports) != 1:
                problem = f"after {len(chain)} flops the chain splits or stops ({len(flops_next)} flops, {ports})"
                break
            if ports:
                end = ports[0]
                break
            flop = flops_next[0]
            if flop in chain:
                problem = f"loops at {flop}"
                break
            chain.append(flop)
            net = netlist.net_of.get((flop, "Q")) or netlist.net_of.get((flop, "Q_N"))
        used.update(chain)
        clock = "clk_ring" if index == CORE_CHAINS else "clk_core"
        roots = collections.Counter(netlist.clock_root(flop) for flop in chain)
        faults = []
        if problem:
            faults.append(problem)
        if end != f"scan_out[{index}]":
            faults.append(f"ends at {end}")
        if set(roots) != {clock}:
            faults.append(f"clocks {dict(roots)}")
        if chain and re.search(r"stage1", chain[-1]):
            faults.append(f"ends on a synchronizer's first stage {chain[-1]}")
        # The taps are clocked late on purpose, so no chain may make one a
        # port register.
        ends = [flop for flop in chain[:1] + chain[-1:] if reads_sram(netlist, flop)]
        if ends:
            faults.append(f"starts or ends on a tap register {ends[0]}")
        checks.result(f"chain {index}", not faults,
                      f"{len(chain)} flops on {clock}" if not faults else "; ".join(faults))

    missing = [flop for flop in flops if used[flop] == 0]
    twice = [flop for flop, count in used.items() if count > 1]
    chained_spares = [flop for flop in used if flop.startswith(SPARE_PREFIX)]
    checks.result("chain coverage", not missing and not twice and not chained_spares,
                  f"{len(flops)} scan flops, {len(missing)} in no chain, {len(twice)} in two, "
                  f"{len(chained_spares)} spares in a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan")
    args = parser.parse_args()

    checks = Checks()
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    try:
        settings = read_settings(args.config)
    except SettingError as error:
        checks.result("settings", False, str(error))
        settings = {}
    limits = floorplan_limits(settings, args.config, checks)
    if not design["rows"] or not design["components"]:
        checks.result("design", False, f"{args.def_file} has no rows or components")
    else:
        check_outline(design, settings, limits, cells, args.netlist, checks)
        places = check_macros(design, limits, cells, checks)
        if len(places) == 8:
            if limits["halo"] is not None:
                check_halos(design, limits["halo"], cells, places, checks)
            check_pins(design, places, checks)
        check_layers(design, settings, checks)
        check_scan(design, cells, checks)
    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
