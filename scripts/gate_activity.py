#!/usr/bin/env python3
"""How often each register clock gate is open on a workload, and what it is worth."""

import argparse
import collections
import os
import re
import statistics
import sys
import tempfile

COST_MODEL = """\
Cost model, per gate, in watts at the activity of the power run:

  open    GCLK transitions / CLK transitions of the gate.
  own     The gate's internal and leakage power in the power table.
  behind  What the gate clocks now: the switching of its GCLK net, the total
          power of the buffers, inverters and delay cells behind it, and the
          clock pins of the registers there. A register's clock pin is
          charged e_clk per CLK transition, the median energy a clock
          transition that the run gives to quiet registers of the same cell
          (no transition on any other pin).
  full    The same net, tree and clock pins switching at the gate's CLK rate.
          A net or tree cell that never switched takes the median energy a
          transition of switching ones of its kind and fan-out.
  saved   full - behind, which is (1 - open) x the dynamic part of full.
  mux     For gates that synthesis inferred, the hold multiplexers
          (--mux-cell) that come back without the gate, one a register bit,
          from the Liberty:
            leakage + (E_X + C_X V^2/2) r_X
                    + (C_A0 + C_wire) V^2/2 r_Q + (C_S + C_wire) V^2/2 r_EN
                    + max(0, C_A1 - C_D) V^2/2 r_D + E_D r_EN
          r_D and r_Q are the register's D and Q transitions, r_EN those of
          the gate's enable and r_X = r_D + r_EN, since the mux output follows
          D while the enable is on and otherwise moves only when the enable
          does. E_X is the largest output energy of the mux tables at input
          slews up to --mux-slew and the load C_X = C_D + C_wire, and E_D the
          largest D-pin energy of the register. This is an upper bound.
  net     saved + mux - own, the power that leaving the gate out would add.

An inferred gate with net < 0 costs more than it saves, and its registers go
into --tcl. For a gate that the RTL instantiates no mux is counted, and where
a gate clocks macros or other gates the saving is unknown, because the power
table does not split off their clock pins. Both approximations (the tree
behind a gate stays as it is, the muxes at their bound) favour keeping a gate.
"""


class InputError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                end = index + 2
                while tokens[end] not in (";", "}"):
                    end += 1
                stack[-1].attributes[token] = unquote(" ".join(tokens[index + 2:end]))
                index = end + 1 if tokens[end] == ";" else end
            elif tokens[index + 1] == "(":
                end = index + 2
                args = []
                while tokens[end] != ")":
                    if tokens[end] != ",":
                        args.append(unquote(tokens[end]))
                    end += 1
                if end + 1 < count and tokens[end + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes[token] = args
                    index = end + 1
            else:
                raise InputError(f"{path}: cannot read the Liberty near '{token}'")
    except IndexError:
        raise InputError(f"{path}: the Liberty ends inside a statement")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group")
    return libraries[0]


def unit_value(text, units):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise InputError(f"unknown Liberty unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        if template is not None:
            variables = [template.attributes.get(f"variable_{k}") for k in (1, 2)]
        axes = []
        for k in (1, 2):
            if f"index_{k}" in group.attributes:
                axes.append(numbers(group.attributes[f"index_{k}"]))
            elif template is not None and f"index_{k}" in template.attributes:
                axes.append(numbers(template.attributes[f"index_{k}"]))
        values = numbers(group.attributes.get("values", ["0"]))
        self.slew_axis = None
        for variable, axis in zip(variables, axes):
            if variable and "transition" in variable:
                self.slew_axis = axis
        self.first = axes[0] if axes else None
        self.second = axes[1] if len(axes) > 1 else None
        self.first_is_slew = bool(variables) and variables[0] is not None and "transition" in variables[0]
        self.values = values

    def at(self, slew, load):
        if self.first is None:
            return self.values[0]
        first = slew if self.first_is_slew else load
        if self.second is None:
            return interpolate(self.first, self.values, first)
        second = load if self.first_is_slew else slew
        width = len(self.second)
        rows = [self.values[k * width:(k + 1) * width] for k in range(len(self.first))]
        column = [interpolate(self.second, row, second) for row in rows]
        return interpolate(self.first, column, first)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    x0, x1 = axis[k], axis[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


class Pin:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.direction = group.attributes.get("direction", "")
        self.function = group.attributes.get("function", "")
        self.capacitance = float(group.attributes.get("capacitance", 0.0))
        self.attributes = group.attributes
        self.energy = []
        for power in group.children("internal_power"):
            tables = {}
            for edge in ("rise_power", "fall_power"):
                found = power.children(edge)
                if found:
                    tables[edge] = Table(found[0], templates)
            self.energy.append((power.attributes.get("related_pin"), power.attributes.get("when"), tables))

    def transition_energy(self, slew, load, when="any"):
        """Mean of rise and fall energy of each matching group, in library units."""
        result = []
        for _, condition, tables in self.energy:
            if when != "any" and condition != when:
                continue
            edges = [tables[edge].at(slew, load) for edge in tables]
            if edges:
                result.append(sum(edges) / 2.0)
        return result


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.leakage = float(group.attributes.get("cell_leakage_power", 0.0))
        self.pins = {}
        for pin_group in group.children("pin"):
            for name in pin_group.args:
                self.pins[name] = Pin(pin_group, templates)
        self.is_gate = "clock_gating_integrated_cell" in group.attributes
        self.is_register = bool(group.children("ff"))
        inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        self.is_repeater = False
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", outputs[0].function)
            name = inputs[0].name
            self.is_repeater = function in (name, "!" + name, name + "'")
        self.output = outputs[0].name if len(outputs) == 1 else None
        self.clock = next((pin.name for pin in inputs if pin.attributes.get("clock") == "true"), None)
        if self.is_gate:
            self.clock = self.pin_with("clock_gate_clock_pin")
            self.enable = self.pin_with("clock_gate_enable_pin")
            self.output = self.pin_with("clock_gate_out_pin")
        if self.is_register:
            state = group.children("ff")[0].args[0]
            self.output = next((pin.name for pin in outputs if pin.function.strip() == state), None)

    def pin_with(self, attribute):
        for pin in self.pins.values():
            if pin.attributes.get(attribute) == "true":
                return pin.name
        raise InputError(f"Liberty cell {self.name} has no pin with {attribute}")


class Library:
    def __init__(self, path):
        group = parse_liberty(path)
        self.path = path
        self.capacitance_unit = unit_value("".join(group.attributes.get("capacitive_load_unit", ["1", "pf"])),
                                           {"pf": 1e-12, "ff": 1e-15})
        self.time_unit = unit_value(group.attributes.get("time_unit", "1ns"), {"ns": 1e-9, "ps": 1e-12})
        self.voltage_unit = unit_value(group.attributes.get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3})
        self.leakage_unit = unit_value(group.attributes.get("leakage_power_unit", "1pW"),
                                       {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0})
        self.voltage = float(group.attributes.get("nom_voltage", 0.0)) * self.voltage_unit
        if self.voltage <= 0:
            raise InputError(f"{path}: no nom_voltage")
        self.energy_unit = self.capacitance_unit * self.voltage_unit ** 2
        templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for template in group.children(kind):
                templates[template.args[0]] = template
        self.cells = {cell.args[0]: Cell(cell, templates) for cell in group.children("cell")}


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def net_name(tokens):
    if not tokens:
        return None
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    instances = {}
    aliases = {}
    modules = 0
    index = 0
    count = len(tokens)

    def skip_statement(position):
        while position < count and tokens[position] != ";":
            position += 1
        return position + 1

    while index < count:
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: holds more than one module; a flat netlist is needed")
            index = skip_statement(index)
        elif token == "endmodule":
            index += 1
        elif token in DECLARATIONS:
            index = skip_statement(index)
        elif token == "assign":
            end = skip_statement(index) - 1
            statement = tokens[index + 1:end]
            if "=" in statement:
                split = statement.index("=")
                aliases[net_name(statement[:split])] = net_name(statement[split + 1:])
            index = end + 1
        else:
            cell = token
            index += 1
            if tokens[index] == "#":
                depth = 0
                index += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    index += 1
                    if depth == 0:
                        break
            name = net_name([tokens[index]])
            index += 1
            if tokens[index] != "(":
                raise InputError(f"{path}: cannot read the instance {name} of {cell}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise InputError(f"{path}: instance {name} connects by position, which is not read")
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise InputError(f"{path}: cannot read pin {pin} of {name}")
                index += 3
                depth = 1
                start = index
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    if depth == 0:
                        break
                    index += 1
                pins[pin] = net_name(tokens[start:index])
                index += 1
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            if name in instances:
                raise InputError(f"{path}: instance {name} appears twice")
            instances[name] = Instance(name, cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances read")
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# Activity and power

ACTIVITY_LINE = re.compile(r'set\s+"::so::activity\((.+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}')


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # The entries come first, and the loop that applies them ends the file.
            if text.startswith("foreach"):
                break

            match = ACTIVITY_LINE.fullmatch(text)
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse activity line: {text[:120]}")
            if rate < 0 or not 0.0 <= duty <= 1.0:
                raise InputError(f"{path}:{number}: rate or duty out of range: {text[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in activity:
                raise InputError(f"{path}:{number}: {name} given twice")
            activity[name] = rate
    if not activity:
        raise InputError(f"{path}: no activity entries")
    return activity


PowerRow = collections.namedtuple("PowerRow", "cell internal switching leakage total")


def read_power(path):
    power = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = PowerRow(fields[1], *map(float, fields[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse power row: {line.strip()[:120]}")
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# Design model

TAG = re.compile(r"\$_\w*$")
INDEX = re.compile(r"^(.*[^\]])\[(\d+)\]$")


def rtl_name(instance_name):
    return TAG.sub("", instance_name)


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else None


def compact(names):
    """Bits of one vector joined into ranges, u.q[7:4,1] style."""
    bits = collections.defaultdict(list)
    order = []
    for name in names:
        match = INDEX.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in bits:
            order.append(base)
        bits[base].append(bit)
    words = []
    for base in sorted(order):
        indexes = sorted({bit for bit in bits[base] if bit is not None}, reverse=True)
        if not indexes:
            words.append(base)
            continue
        runs = []
        for bit in indexes:
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text = ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)
        words.append(f"{base}[{text}]")
    return " ".join(words)


class Design:
    def __init__(self, netlist, library, activity, power):
        self.library = library
        self.activity = activity
        self.power = power
        self.instances, aliases = parse_netlist(netlist)
        self.loads = collections.defaultdict(list)
        for instance in self.instances.values():
            cell = library.cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell is not None and (pin not in cell.pins or cell.pins[pin].direction != "input"):
                    continue
                self.loads[resolve(net, aliases)].append((instance, pin))
        self.aliases = aliases

    def cell(self, instance):
        return self.library.cells.get(instance.cell)

    def rate(self, instance, pin, required=True):
        key = f"{instance.name}.{pin}".replace("/", ".")
        if key not in self.activity:
            if required:
                raise InputError(f"no activity for {key} ({instance.cell})")
            return None
        return self.activity[key]

    def power_of(self, instance):
        row = self.power.get(instance.name)
        if row is None:
            raise InputError(f"no power for instance {instance.name} ({instance.cell})")
        if row.cell != instance.cell:
            raise InputError(f"{instance.name} is {instance.cell} in the netlist but {row.cell} in the power table")
        return row

    def gates(self):
        # Spare gates are tied off and clock nothing.
        found = [instance for instance in self.instances.values()
                 if (cell := self.cell(instance)) is not None and cell.is_gate
                 and not instance.name.startswith("spare_")]
        if not found:
            raise InputError("the netlist holds no clock gate cell of the Liberty")
        return sorted(found, key=lambda instance: natural_key(instance.name))

    def behind(self, gate):
        """Tree cells, registers, macros, gates and other loads reached from GCLK."""
        cell = self.cell(gate)
        start = gate.pins.get(cell.output)
        if start is None:
            raise InputError(f"gate {gate.name} has no net on {cell.output}")
        tree, registers, macros, gates, others = [], [], [], [], []
        pending = [resolve(start, self.aliases)]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in self.loads.get(net, []):
                load_cell = self.cell(load)
                if load_cell is None:
                    macros.append((load, pin))
                elif load_cell.is_repeater:
                    tree.append(load)
                    output = load.pins.get(load_cell.output)
                    if output is not None:
                        pending.append(resolve(output, self.aliases))
                elif load_cell.is_register and pin == load_cell.clock:
                    registers.append(load)
                elif load_cell.is_gate and pin == load_cell.clock:
                    gates.append(load)
                else:
                    others.append((load, pin))
        return tree, registers, macros, gates, others


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def median_table(samples):
    return {key: statistics.median(values) for key, values in samples.items() if values}


class Model:
    def __init__(self, design, arguments):
        self.design = design
        library = design.library
        self.arguments = arguments
        self.wire = arguments.wire_cap * 1e-12
        self.slew = arguments.mux_slew * 1e-9 / library.time_unit
        self.gates = design.gates()
        self.trees = {gate.name: design.behind(gate) for gate in self.gates}
        self.calibrate()

        mux = library.cells.get(arguments.mux_cell)
        if mux is None:
            raise InputError(f"mux cell {arguments.mux_cell} is not in {library.path}")
        self.mux = mux
        self.mux_cache = {}

    def calibrate(self):
        design = self.design
        tree_samples = collections.defaultdict(list)
        for gate in self.gates:
            for cell in self.trees[gate.name][0]:
                rate = design.rate(cell, design.cell(cell).output)
                if rate > 0:
                    row = design.power_of(cell)
                    energy = (row.internal + row.switching) / rate
                    tree_samples[(cell.cell, self.fanout(cell))].append(energy)
                    tree_samples[cell.cell].append(energy)
            cell = design.cell(gate)
            rate = design.rate(gate, cell.output)
            if rate > 0:
                energy = design.power_of(gate).switching / rate
                tree_samples[("gated net", self.fanout(gate))].append(energy)
                tree_samples["gated net"].append(energy)
        self.tree_energy = median_table(tree_samples)

        clock_samples = collections.defaultdict(list)
        for instance in design.instances.values():
            cell = design.cell(instance)
            if cell is None or not cell.is_register:
                continue
            clock = design.rate(instance, cell.clock, required=False)
            if not clock or instance.name not in design.power:
                continue
            others = [design.rate(instance, pin, required=False) for pin in instance.pins if pin != cell.clock]
            if any(rate is None or rate > 0 for rate in others):
                continue
            clock_samples[instance.cell].append(design.power_of(instance).internal / clock)
        self.clock_energy = median_table(clock_samples)
        self.clock_samples = {cell: len(values) for cell, values in clock_samples.items()}

    def fanout(self, instance):
        net = instance.pins.get(self.design.cell(instance).output)
        return len(self.design.loads.get(resolve(net, self.design.aliases), [])) if net else 0

    def tree_transition_energy(self, instance, rate, kind=None):
        row = self.design.power_of(instance)
        if kind is None:
            kind = instance.cell
            dynamic = row.internal + row.switching
        else:
            dynamic = row.switching
        if rate > 0:
            return dynamic / rate
        for key in ((kind, self.fanout(instance)), kind):
            if key in self.tree_energy:
                return self.tree_energy[key]
        raise InputError(f"{instance.name} ({instance.cell}) never switched, and no {kind} "
                         "behind any gate did, so its energy is unknown")

    def register_clock_energy(self, instance):
        if instance.cell not in self.clock_energy:
            raise InputError(f"no quiet register of cell {instance.cell} in the run, so its clock energy is unknown")
        return self.clock_energy[instance.cell]

    def liberty_clock_energy(self, cell_name, slew):
        """Energy of one clock transition in the register's default CLK group, in joules."""
        library = self.design.library
        cell = library.cells[cell_name]
        values = cell.pins[cell.clock].transition_energy(slew, 0.0, when=None)
        if not values:
            values = cell.pins[cell.clock].transition_energy(slew, 0.0)
        return max(values) * library.energy_unit

    def mux_constants(self, register_cell):
        """Energies (J) and capacitances (F) of one hold multiplexer before a register cell."""
        if register_cell.name in self.mux_cache:
            return self.mux_cache[register_cell.name]
        library = self.design.library
        mux = self.mux
        if "D" not in register_cell.pins:
            raise InputError(f"register cell {register_cell.name} has no D pin")
        select = next((name for name, pin in mux.pins.items() if pin.direction == "input" and name.startswith("S")),
                      None)
        if select is None or "A0" not in mux.pins or "A1" not in mux.pins:
            raise InputError(f"mux cell {mux.name} lacks the pins A0, A1 and S")
        unit = library.capacitance_unit
        data_pin = register_cell.pins["D"].capacitance * unit
        load = data_pin + self.wire

        # Worst case over the table slews up to the bound
        slews = [self.slew]
        for _, _, tables in mux.pins[mux.output].energy:
            for table in tables.values():
                if table.slew_axis:
                    slews += [value for value in table.slew_axis if value <= self.slew]
        output_energy = max(max(mux.pins[mux.output].transition_energy(slew, load / unit) or [0.0])
                            for slew in slews) * library.energy_unit
        data_energy = max(max(register_cell.pins["D"].transition_energy(slew, 0.0) or [0.0])
                          for slew in slews) * library.energy_unit

        half_square = 0.5 * library.voltage ** 2
        constants = {
            "leakage": mux.leakage * library.leakage_unit,
            "output": output_energy + load * half_square,
            "hold": (mux.pins["A0"].capacitance * unit + self.wire) * half_square,
            "select": (mux.pins[select].capacitance * unit + self.wire) * half_square + data_energy,
            "data": max(0.0, mux.pins["A1"].capacitance * unit - data_pin) * half_square,
            "output_energy": output_energy,
        }
        self.mux_cache[register_cell.name] = constants
        return constants

    def mux_bit(self, register, enable_rate):
        """Upper bound of one hold multiplexer's power, in watts."""
        design = self.design
        register_cell = design.cell(register)
        constants = self.mux_constants(register_cell)
        data_rate = design.rate(register, "D")
        output_rate = design.rate(register, register_cell.output)
        return (constants["leakage"]
                + constants["output"] * (data_rate + enable_rate)
                + constants["hold"] * output_rate
                + constants["select"] * enable_rate
                + constants["data"] * data_rate)

    def evaluate(self, gate, clock_scale=None):
        design = self.design
        cell = design.cell(gate)
        clock_rate = design.rate(gate, cell.clock)
        gated_rate = design.rate(gate, cell.output)
        if clock_rate <= 0:
            raise InputError(f"gate {gate.name} has no transitions on {cell.clock}, so its open fraction is undefined")
        open_fraction = gated_rate / clock_rate
        if open_fraction > 1.0 + 1e-6:
            raise InputError(f"gate {gate.name} has more transitions on {cell.output} than on {cell.clock}")
        enable_rate = design.rate(gate, cell.enable)
        tree, registers, macros, gates, others = self.trees[gate.name]

        # The gate's output net stays when the gate goes, so it counts with the tree.
        row = design.power_of(gate)
        behind = row.switching
        full = self.tree_transition_energy(gate, gated_rate, "gated net") * clock_rate
        for instance in tree:
            rate = design.rate(instance, design.cell(instance).output)
            row = design.power_of(instance)
            energy = self.tree_transition_energy(instance, rate)
            behind += row.total
            full += energy * clock_rate + row.leakage
        for register in registers:
            design.power_of(register)
            energy = self.register_clock_energy(register)
            if clock_scale is not None:
                energy = clock_scale[register.cell]
            rate = design.rate(register, design.cell(register).clock)
            behind += energy * rate
            full += energy * clock_rate
        saved = full - behind

        # Muxes replace only the gates that synthesis made from enables.
        inferred = re.fullmatch(self.arguments.inferred, gate.name) is not None
        mux = sum(self.mux_bit(register, enable_rate) for register in registers) if inferred else 0.0
        row = design.power_of(gate)
        own = row.internal + row.leakage
        net = saved + mux - own
        if macros or gates:
            verdict = "unknown"
        else:
            verdict = "yes" if net < 0 else "no"
        names = [rtl_name(register.name) for register in registers]
        units = sorted({unit for name in names if (unit := unit_of(name))})
        return {
            "gate": gate.name,
            "kind": "inferred" if inferred else "rtl",
            "unit": unit_of(gate.name) or "+".join(units) or "-",
            "open": open_fraction,
            "clock_rate": clock_rate,
            "gated_rate": gated_rate,
            "enable_rate": enable_rate,
            "bits": len(registers),
            "tree_cells": len(tree),
            "macros": len(macros),
            "gates_behind": len(gates),
            "others": [f"{instance.name}.{pin}" for instance, pin in others],
            "gate_w": own,
            "gate_total_w": row.total,
            "behind_w": behind,
            "full_w": full,
            "saved_w": saved,
            "mux_w": mux,
            "net_w": net,
            "costs_more": verdict,
            "registers": names,
        }


# Reports

BINS = [("<10%", 0.0, 0.10), ("10-50%", 0.10, 0.50), ("50-90%", 0.50, 0.90), ("90-99%", 0.90, 0.99),
        (">=99%", 0.99, 2.0)]


def microwatts(value):
    return f"{value * 1e6:.2f}"


def write_table(path, rows):
    columns = ["gate", "kind", "unit", "open", "clock_rate", "gated_rate", "enable_rate", "bits", "tree_cells",
               "macros", "gates_behind", "gate_total_w", "gate_w", "behind_w", "full_w", "saved_w", "mux_w", "net_w",
               "costs_more"]
    with open(path, "w") as table:
        table.write("\t".join(columns + ["registers"]) + "\n")
        for row in rows:
            fields = []
            for column in columns:
                value = row[column]
                fields.append(f"{value:.6g}" if isinstance(value, float) else str(value))
            fields.append(compact(row["registers"]) or "-")
            table.write("\t".join(fields) + "\n")


def gate_lines(rows):
    lines = [f"  {'gate':<48} {'unit':<16} {'open':>7} {'bits':>4} {'gate uW':>8} {'saved uW':>9} {'mux uW':>8} "
             f"{'net uW':>8}  registers"]
    for row in rows:
        target = compact(row["registers"]) or "-"
        if row["macros"] or row["gates_behind"]:
            target = f"{row['macros']} macro clock pins, {row['gates_behind']} gates, {row['bits']} bits"
        lines.append(f"  {row['gate']:<48} {row['unit']:<16} {row['open']:>7.2%} {row['bits']:>4} "
                     f"{microwatts(row['gate_w']):>8} {microwatts(row['saved_w']):>9} {microwatts(row['mux_w']):>8} "
                     f"{microwatts(row['net_w']):>8}  {target}")
    return lines


def summary_text(rows, model, arguments, sensitivity):
    inferred = [row for row in rows if row["kind"] == "inferred"]
    rtl = [row for row in rows if row["kind"] == "rtl"]
    lines = ["Register clock gates on the workload", "",
             f"Netlist   {arguments.netlist}",
             f"Activity  {arguments.activity}",
             f"Power     {arguments.power}",
             f"Liberty   {arguments.liberty}", "",
             f"{len(rows)} gates: {len(inferred)} inferred by synthesis on "
             f"{sum(row['bits'] for row in inferred)} register bits, {len(rtl)} instantiated in the RTL.", ""]

    # Histogram
    lines.append("Open fraction (GCLK / CLK transitions)")
    lines.append(f"  {'open':<8} {'gates':>6} {'inferred':>9} {'rtl':>4} {'bits':>6}")
    for label, low, high in BINS:
        chosen = [row for row in rows if low <= row["open"] < high]
        count = sum(row["kind"] == "inferred" for row in chosen)
        lines.append(f"  {label:<8} {len(chosen):>6} {count:>9} {len(chosen) - count:>4} "
                     f"{sum(row['bits'] for row in chosen):>6}")
    closed = [row for row in rows if row["gated_rate"] == 0]
    lines.append(f"  {len(closed)} gates never opened ({sum(row['bits'] for row in closed)} bits), counted under <10%.")
    lines.append("")

    # Power
    lines.append(f"Power, mW  {'gate cells':>10} {'own':>8} {'behind':>8} {'ungated':>8} {'saved':>8} {'muxes':>8}")
    for label, chosen in (("inferred", inferred), ("rtl", rtl), ("all", rows)):
        sums = [sum(row[key] for row in chosen) * 1e3
                for key in ("gate_total_w", "gate_w", "behind_w", "full_w", "saved_w", "mux_w")]
        lines.append(f"  {label:<8} {sums[0]:>10.3f}" + "".join(f" {value:>8.3f}" for value in sums[1:]))
    lines.append("Gate cells is their total in the power table. Own leaves out the switching of the gated net,")
    lines.append("which counts with the tree behind the gate. Behind leaves out the clock pins of macros and of")
    lines.append("gates behind a gate. Muxes are counted for inferred gates only.")
    lines.append("")

    # Mostly open
    high = sorted((row for row in rows if row["open"] >= 0.90),
                  key=lambda row: (row["kind"], row["unit"], natural_key(row["gate"])))
    lines.append(f"Gates open in at least 90% of cycles: {len(high)}")
    lines += gate_lines(high)
    lines.append("")

    # Verdict
    proposed = sorted((row for row in inferred if row["costs_more"] == "yes"), key=lambda row: row["net_w"])
    lines.append(f"Inferred gates that cost more than they save (saved + mux - own < 0): {len(proposed)}")
    lines += gate_lines(proposed)
    lines.append(f"Leaving them ungated frees {len(proposed)} gates on {sum(row['bits'] for row in proposed)} "
                 f"register bits and is expected to save {-sum(row['net_w'] for row in proposed) * 1e3:.3f} mW "
                 f"on this workload, after {sum(row['mux_w'] for row in proposed) * 1e3:.3f} mW of muxes.")
    lines.append("")
    losing = sorted((row for row in rtl if row["costs_more"] == "yes"), key=lambda row: row["net_w"])
    unknown = [row for row in rows if row["costs_more"] == "unknown"]
    lines.append(f"RTL gates that cost more than the clock they save (no mux counted): {len(losing)}")
    lines += gate_lines(losing)
    lines.append(f"Gates whose saving is unknown, since they clock macros or other gates: {len(unknown)}")
    lines += gate_lines(sorted(unknown, key=lambda row: natural_key(row["gate"])))
    lines.append("")

    # Model
    library = model.design.library
    lines.append("Model figures")
    for cell, energy in sorted(model.clock_energy.items()):
        lines.append(f"  register clock pin {cell}: {energy * 1e12:.4f} pJ a transition "
                     f"(median of {model.clock_samples[cell]} quiet registers in the run)")
    for cell, constants in sorted(model.mux_cache.items()):
        lines.append(f"  {model.mux.name} before {cell}: output {constants['output_energy'] * 1e12:.4f} pJ internal, "
                     f"{constants['output'] * 1e12:.4f} pJ with its net, a transition; "
                     f"leakage {constants['leakage'] * 1e9:.3f} nW")
    lines.append(f"  wire allowance {arguments.wire_cap * 1e3:.1f} fF a mux pin, input slews up to "
                 f"{arguments.mux_slew} ns, supply {library.voltage} V")
    if sensitivity is not None:
        scale, chosen = sensitivity
        described = ", ".join(f"{cell} {energy * 1e12:.4f} pJ" for cell, energy in sorted(scale.items()))
        lines.append(f"  with the Liberty's default clock-pin energy ({described}) in place of the run's, "
                     f"{len(chosen)} inferred gates would cost more than they save, for "
                     f"{-sum(row['net_w'] for row in chosen) * 1e3:.3f} mW")
    strays = [pin for row in rows for pin in row["others"]]
    if strays:
        lines.append(f"  {len(strays)} loads behind gates are neither clock pins nor tree cells, such as {strays[0]}")
    return "\n".join(lines) + "\n"


def ungated_entries(rows, synthesized):
    """Names for the -except list, whole registers where every bit is listed."""
    bits = collections.defaultdict(set)
    for row in rows:
        for name in row["registers"]:
            match = INDEX.match(name)
            if match:
                bits[match.group(1)].add(name)
            else:
                bits[name].add(name)
    entries = []
    for base, names in sorted(bits.items()):
        if base in names:
            entries.append(base)
        elif names == synthesized.get(base):
            entries.append(base)
        else:
            entries.extend(sorted(names, key=natural_key))
    return entries


def synthesized_registers(path, library):
    instances, _ = parse_netlist(path)
    registers = collections.defaultdict(set)
    for instance in instances.values():
        cell = library.cells.get(instance.cell)
        if cell is None or not cell.is_register:
            continue
        name = rtl_name(instance.name)
        match = INDEX.match(name)
        registers[match.group(1) if match else name].add(name)
    if not registers:
        raise InputError(f"{path}: no registers found")
    return registers


def check_names(entries, synthesized, path):
    for entry in entries:
        if entry in synthesized:
            continue
        match = INDEX.match(entry)
        if match and entry in synthesized.get(match.group(1), set()):
            continue
        raise InputError(f"register {entry} is not in the synthesized netlist {path}")


def write_tcl(path, entries, arguments):
    with open(path, "w") as tcl:
        sources = [os.path.relpath(path) if path.startswith(os.getcwd()) else path
                   for path in (arguments.netlist, arguments.activity, arguments.power, arguments.liberty)]
        tcl.write(f"# Generated by scripts/gate_activity.py from {sources[0]}, {sources[1]}, "
                  f"{sources[2]} and {sources[3]}\n")
        tcl.write("set ungated_registers {\n")
        for entry in entries:
            tcl.write(f"    {entry}\n")
        tcl.write("}\n")


def run(arguments):
    for option in ("netlist", "activity", "power", "liberty", "synthesized"):
        if getattr(arguments, option) is not None:
            setattr(arguments, option, os.path.abspath(getattr(arguments, option)))
        elif option != "synthesized":
            raise InputError(f"--{option} is needed")
    if arguments.tcl and not arguments.synthesized:
        raise InputError("--tcl needs --synthesized, to check the register names")
    library = Library(arguments.liberty)
    design = Design(arguments.netlist, library, read_activity(arguments.activity), read_power(arguments.power))
    model = Model(design, arguments)
    rows = [model.evaluate(gate) for gate in model.gates]

    # Sensitivity to the register clock energy
    sensitivity = None
    cells = {register.cell for gate in model.gates for register in model.trees[gate.name][1]}
    if cells:
        scale = {cell: model.liberty_clock_energy(cell, model.slew) for cell in cells}
        alternative = [model.evaluate(gate, scale) for gate in model.gates]
        sensitivity = (scale, [row for row in alternative if row["kind"] == "inferred" and row["costs_more"] == "yes"])

    # Names are checked before anything is written.
    entries = None
    if arguments.tcl:
        synthesized = synthesized_registers(arguments.synthesized, library)
        proposed = [row for row in rows if row["kind"] == "inferred" and row["costs_more"] == "yes"]
        entries = ungated_entries(proposed, synthesized)
        check_names(entries, synthesized, arguments.synthesized)

    text = summary_text(rows, model, arguments, sensitivity)
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as summary:
            summary.write(text)
    if arguments.table:
        write_table(arguments.table, rows)
    if entries is not None:
        write_tcl(arguments.tcl, entries, arguments)
    return rows


# Self-test

TEST_NETLIST = """module top (clk, en, d, q);
 input clk;
 input en;
 input [2:0] d;
 output [2:0] q;
 sg13g2_slgcp_1 \\clockgate$_1  (.GATE(en), .SCE(te), .CLK(clk), .GCLK(gated));
 sg13g2_inv_1 clkbuf_0_gated (.A(gated), .Y(clknet_0_gated));
 sg13g2_inv_4 clkbuf_leaf_0_gated (.A(clknet_0_gated), .Y(clknet_leaf_0_gated));
 sg13g2_sdfrbpq_1 \\u_unit.word[0]$_DFFE_PP0P_  (.Q(q[0]), .CLK(clknet_leaf_0_gated), .RESET_B(rst), .SCD(s0), .D(d[0]), .SCE(te));
 sg13g2_sdfrbpq_1 \\u_unit.word[1]$_DFFE_PP0P_  (.Q(q[1]), .CLK(clknet_leaf_0_gated), .RESET_B(rst), .SCD(s1), .D(d[1]), .SCE(te));
 sg13g2_sdfrbpq_1 \\u_unit.word[2]$_DFFE_PP0P_  (.Q(q[2]), .CLK(clknet_leaf_0_gated), .RESET_B(rst), .SCD(s2), .D(d[2]), .SCE(te));
 sg13g2_sdfrbpq_1 \\u_unit.flag$_DFF_P_  (.Q(flag), .CLK(clk), .RESET_B(rst), .SCD(s3), .D(one), .SCE(te));
endmodule
"""

# The gate is open 98% of the time and its registers load data seldom, so it
# should cost more than it saves.
TEST_CLOCK = 2.8e8
TEST_GATED = 2.744e8


def test_activity():
    lines = [f'set "::so::activity(clockgate\\$_1.CLK)" {{{TEST_CLOCK} 0.5}}',
             'set "::so::activity(clockgate\\$_1.GATE)" {1e+05 0.98}',
             f'set "::so::activity(clockgate\\$_1.GCLK)" {{{TEST_GATED} 0.49}}',
             'set "::so::activity(clockgate\\$_1.SCE)" {0 0}',
             f'set "::so::activity(clkbuf_0_gated.Y)" {{{TEST_GATED} 0.5}}',
             f'set "::so::activity(clkbuf_leaf_0_gated.Y)" {{{TEST_GATED} 0.5}}']
    for bit in range(3):
        for pin, rate in (("CLK", TEST_GATED), ("D", 1e5), ("Q", 1e5), ("SCD", 0), ("SCE", 0), ("RESET_B", 0)):
            lines.append(f'set "::so::activity(u_unit.word\\[{bit}\\]\\$_DFFE_PP0P_.{pin})" {{{rate} 0.5}}')
    for pin, rate in (("CLK", TEST_CLOCK), ("D", 0), ("Q", 0), ("SCD", 0), ("SCE", 0), ("RESET_B", 0)):
        lines.append(f'set "::so::activity(u_unit.flag\\$_DFF_P_.{pin})" {{{rate} 0.5}}')
    lines.append("foreach {objects setter} [list] {")
    lines.append("}")
    return lines


def test_power():
    rows = [("clockgate$_1", "sg13g2_slgcp_1", 4.2e-6, 7e-7, 4e-10),
            ("clkbuf_0_gated", "sg13g2_inv_1", 4.5e-7, 2.4e-6, 1e-10),
            ("clkbuf_leaf_0_gated", "sg13g2_inv_4", 1.5e-6, 3.2e-6, 2e-10),
            ("u_unit.flag$_DFF_P_", "sg13g2_sdfrbpq_1", 6e-6, 0.0, 7e-10)]
    rows += [(f"u_unit.word[{bit}]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", 6e-6, 1e-8, 7e-10) for bit in range(3)]
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in rows:
        lines.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
    return lines


def self_test(arguments):
    activity = test_activity()
    missing_gclk = [line for line in activity if "GCLK" not in line]
    garbled = list(activity)
    garbled[4] = f'set "::so::activity(clkbuf_0_gated.Y)" {{{TEST_GATED}}}'
    no_tree_power = [line for line in test_power() if not line.startswith("clkbuf_leaf_0_gated")]
    renamed = TEST_NETLIST.replace("u_unit.word[2]", "u_unit.other[2]")
    cases = [("good inputs", activity, test_power(), TEST_NETLIST, None),
             ("gate without GCLK activity", missing_gclk, test_power(), TEST_NETLIST,
              "no activity for clockgate$_1.GCLK"),
             ("activity line with one number", garbled, test_power(), TEST_NETLIST, "cannot parse activity line"),
             ("tree cell without power", activity, no_tree_power, TEST_NETLIST,
              "no power for instance clkbuf_leaf_0_gated"),
             ("register missing from synthesis", activity, test_power(), renamed,
              "register u_unit.word[2] is not in the synthesized netlist")]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        case = argparse.Namespace(**vars(arguments))
        case.netlist = os.path.join(folder, "top.v")
        case.synthesized = os.path.join(folder, "synthesized.v")
        case.activity = os.path.join(folder, "activity.tcl")
        case.power = os.path.join(folder, "instances.tsv")
        case.tcl = os.path.join(folder, "ungated.tcl")
        case.summary = case.table = None
        with open(case.netlist, "w") as out:
            out.write(TEST_NETLIST)
        for label, activity_lines, power_lines, synthesized, expected in cases:
            with open(case.activity, "w") as out:
                out.write("\n".join(activity_lines) + "\n")
            with open(case.power, "w") as out:
                out.write("\n".join(power_lines) + "\n")
            with open(case.synthesized, "w") as out:
                out.write(synthesized)
            if os.path.exists(case.tcl):
                os.remove(case.tcl)
            saved_stdout = sys.stdout
            sys.stdout = open(os.devnull, "w")
            try:
                rows = run(case)
                outcome = None
            except InputError as error:
                rows = None
                outcome = str(error)
            finally:
                sys.stdout.close()
                sys.stdout = saved_stdout
            if expected is None:
                tcl = open(case.tcl).read().splitlines() if os.path.exists(case.tcl) else []
                good = (outcome is None and len(rows) == 1 and rows[0]["bits"] == 3
                        and abs(rows[0]["open"] - TEST_GATED / TEST_CLOCK) < 1e-9 and rows[0]["tree_cells"] == 2
                        and compact(rows[0]["registers"]) == "u_unit.word[2:0]" and rows[0]["costs_more"] == "yes"
                        and tcl[:1] and tcl[0].startswith("# Generated by scripts/gate_activity.py")
                        and tcl[1:] == ["set ungated_registers {", "    u_unit.word", "}"])
                detail = (f"3 bits behind 2 tree cells, open {rows[0]['open']:.1%}, net "
                          f"{rows[0]['net_w'] * 1e6:.2f} uW, u_unit.word listed") if good else \
                    f"wrong result: {outcome or rows}"
            else:
                good = outcome is not None and expected in outcome
                detail = f"rejected: {outcome}" if outcome else "accepted"
            print(f"{'PASS' if good else 'FAIL'}  {label}: {detail}")
            failures += not good
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=COST_MODEL,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", help="final netlist, flat Verilog")
    parser.add_argument("--activity", help="activity of the power run (activity.tcl)")
    parser.add_argument("--power", help="power of every instance in that run (instances.tsv)")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power run's corner")
    parser.add_argument("--synthesized", help="synthesized netlist, to check the register names of --tcl")
    parser.add_argument("--table", help="write the table of gates here (TSV)")
    parser.add_argument("--summary", help="write the summary here as well as to stdout")
    parser.add_argument("--tcl", help="write the registers of gates that cost more than they save here")
    parser.add_argument("--inferred", default=r"clockgate\$_\d+", help="names of gates that synthesis inferred")
    parser.add_argument("--mux-cell", default="sg13g2_mux2_1", help="hold multiplexer that replaces a gate")
    parser.add_argument("--mux-slew", type=float, default=0.33, help="largest input slew for the mux tables, ns")
    parser.add_argument("--wire-cap", type=float, default=0.005, help="wire allowance a mux pin, pF")
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases and exit")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return 1 if self_test(arguments) else 0
        run(arguments)
    except (InputError, OSError) as error:
        print(f"gate_activity: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
