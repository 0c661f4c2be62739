#!/usr/bin/env python3
"""Workload power of a routed netlist by cell group and by unit.

Reads the sign-off power check's per-instance table (power/instances.tsv) and
the final netlist it was taken on, and prints two tables in reStructuredText:
power by group (SRAMs, registers, clock gates, clock tree before and behind
the gates, hold buffers, other logic, spare cells, decaps) and by unit (the top-level instance
u_NAME, with the memory self-test's sequencer, ring side and collars as one
unit, self-test). Cells that synthesis or layout left without a unit in their name are
given the unit of the first named register or gate that their output reaches;
clock tree cells, the unit of the registers they clock. With two runs it puts
them side by side.

    power_breakdown.py NETLIST INSTANCES_TSV [NETLIST INSTANCES_TSV] [--names A B]
"""

import argparse
import collections
import csv
import re
import sys

CELL = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|tap_delay|branch_delay)")


def read_netlist(path):
    cells = {}
    for master, name, body in CELL.findall(open(path).read()):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"power_breakdown: no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power_breakdown: {path} lacks the columns instance, cell and total_w")
        for row in rows:
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"power_breakdown: no instances in {path}")
    return power


def is_register(master):
    return re.search(r"_s?dfr|_dll", master) is not None


SELF_TEST = re.compile(r"^(u_mbist_|u_window_\w+\.u_collar_)")


def unit_of_name(name):
    if SELF_TEST.match(name):
        return "self-test"
    return name.split(".")[0] if name.startswith("u_") else None


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        self.units = {}

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS]

    def gate_above(self, name):
        """The clock gate that feeds a clock tree cell, or None."""
        seen = set()
        master, pins = self.cells[name]
        net = pins.get("A") or pins.get("CLK")
        while net and net in self.driver and net not in seen:
            seen.add(net)
            upper = self.driver[net]
            upper_master, upper_pins = self.cells[upper]
            if "gcp" in upper_master:
                return upper
            net = upper_pins.get("A")
        return None

    def unit(self, name):
        """Unit of a cell: its own name's, else that of what its output reaches."""
        if name in self.units:
            return self.units[name]
        own = unit_of_name(name)
        if own:
            self.units[name] = own
            return own
        self.units[name] = None
        found = collections.Counter()
        frontier = [name]
        visited = {name}
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in self.outputs(cell):
                    for load in self.loads.get(net, []):
                        if load in visited:
                            continue
                        visited.add(load)
                        load_unit = unit_of_name(load)
                        if load_unit:
                            found[load_unit] += 1
                        else:
                            following.append(load)
            frontier = following[:2000]
        unit = found.most_common(1)[0][0] if found else "(none)"
        self.units[name] = unit
        return unit


def breakdown(netlist, instances):
    design = Design(read_netlist(netlist))
    power = read_power(instances)
    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for name, (master, watts) in power.items():
        if master.startswith("sg13g2_decap") or name.startswith("spare_"):
            group, unit = ("decaps", "(decaps)") if master.startswith("sg13g2_decap") else ("spare cells", "(spares)")
            groups[group][0] += 1
            groups[group][1] += watts
            units[unit][0] += 1
            units[unit][1] += watts
            continue
        if name not in design.cells:
            if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or watts == 0.0:
                continue
            missing += 1
            continue
        if master.startswith("RM_"):
            group = "SRAMs"
        elif is_register(master):
            group = "registers"
        elif "gcp" in master:
            group = "clock gates"
        elif CLOCK_TREE.match(name):
            gate = design.gate_above(name)
            behind = gate is not None and "main_gate" not in gate
            group = "clock tree behind gates" if behind else "clock tree before gates"
        elif name.startswith("hold"):
            group = "hold buffers"
        else:
            group = "other logic"
        groups[group][0] += 1
        groups[group][1] += watts
        unit = design.unit(name) or "(none)"
        units[unit][0] += 1
        units[unit][1] += watts
    if missing:
        sys.exit(f"power_breakdown: {missing} instances of {instances} are not in {netlist}")
    return groups, units


GROUP_ORDER = ["SRAMs", "registers", "clock gates", "clock tree before gates",
               "clock tree behind gates", "hold buffers", "other logic", "spare cells", "decaps"]


def table(title, key_name, runs, names, order):
    header = [key_name] + [f"{name} cells" for name in names] + [f"{name} mW" for name in names]
    rows = []
    for key in order:
        cells = [str(run.get(key, [0, 0.0])[0]) for run in runs]
        watts = [f"{run.get(key, [0, 0.0])[1] * 1e3:.2f}" for run in runs]
        rows.append([key] + cells + watts)
    totals = ["total"] + [str(sum(v[0] for v in run.values())) for run in runs] \
        + [f"{sum(v[1] for v in run.values()) * 1e3:.2f}" for run in runs]
    rows.append(totals)
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="NETLIST INSTANCES_TSV, once or twice")
    parser.add_argument("--names", nargs="+", help="a name for each run")
    args = parser.parse_args()
    if len(args.files) not in (2, 4):
        parser.error("give one or two pairs of NETLIST INSTANCES_TSV")
    pairs = [args.files[i:i + 2] for i in range(0, len(args.files), 2)]
    names = args.names or [f"run {i + 1}" for i in range(len(pairs))]
    if len(names) != len(pairs):
        parser.error("give one name for each run")
    results = [breakdown(netlist, instances) for netlist, instances in pairs]
    group_runs = [groups for groups, units in results]
    unit_runs = [units for groups, units in results]
    unit_order = sorted({unit for run in unit_runs for unit in run},
                        key=lambda unit: -max(run.get(unit, [0, 0.0])[1] for run in unit_runs))
    print(table("Power by group", "group", group_runs, names,
                [group for group in GROUP_ORDER if any(group in run for run in group_runs)]))
    print()
    print(table("Power by unit", "unit", unit_runs, names, unit_order))


if __name__ == "__main__":
    main()
