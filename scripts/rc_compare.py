#!/usr/bin/env python3
"""Compare extractions of one layout net by net, stage by stage and path by path."""

import argparse
import collections
import math
import os
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "paths", "resistors", "driver", "loads")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.paths = {}
        self.resistors = []
        self.driver = None
        self.loads = []


def load_paths(net):
    """Resistance from the driver to each load through the net's resistors."""
    if not net.resistors or net.driver is None:
        return {load: 0.0 for load in net.loads}
    graph = collections.defaultdict(list)
    for first, second, ohms in net.resistors:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    reached = {net.driver: 0.0}
    waiting = [net.driver]
    while waiting:
        node = waiting.pop()
        for other, ohms in graph[node]:
            if other not in reached:
                reached[other] = reached[node] + ohms
                waiting.append(other)
    return {load: reached.get(load, 0.0) for load in net.loads}


def read_spef(path):
    """Nets of a SPEF file with capacitance in pF and resistance in ohms."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no SPEF at {path}")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    net = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            head, _, pin = token[1:].partition(":")
            name = names.get(head)
            if name is None:
                raise Failure(f"{path}:{number}: {token} is not in the name map")
            token = name + ("/" + pin if pin else "")
        return plain(token)

    with open(path, errors="replace") as file:
        first = file.readline()
        if not first.startswith("*SPEF"):
            raise Failure(f"{path} does not begin with *SPEF")
        number = 1
        for line in file:
            number += 1
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if net is None:
                    if key == "*C_UNIT":
                        cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                    elif key == "*R_UNIT":
                        res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                    elif key == "*NAME_MAP":
                        section = "names"
                    elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = None
                    elif key == "*D_NET":
                        if cap_scale is None or res_scale is None:
                            raise Failure(f"{path}:{number}: a net comes before *C_UNIT and *R_UNIT")
                        name = resolve(words[1])
                        net = Net(float(words[2]) * cap_scale)
                        nets[name] = net
                        section = None
                    elif section == "names" and key.startswith("*"):
                        names[key[1:]] = words[1]
                    continue
                if key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    net.paths = load_paths(net)
                    net.resistors = []
                    net = None
                    section = None
                elif section == "conn" and key in ("*P", "*I"):
                    node = resolve(words[1])
                    if words[2] == "O" or (key == "*P" and words[2] == "I"):
                        net.driver = node
                    else:
                        net.loads.append(node)
                elif section == "cap":
                    if len(words) >= 4 and not words[3].startswith("*"):
                        net.coupling += float(words[3]) * cap_scale
                    else:
                        net.ground += float(words[2]) * cap_scale
                elif section == "res":
                    ohms = float(words[3]) * res_scale
                    net.resistance += ohms
                    net.resistors.append((resolve(words[1]), resolve(words[2]), ohms))
            except (IndexError, ValueError, KeyError) as error:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if net is not None:
        raise Failure(f"{path} ends inside a net: the file is cut short")
    if not nets:
        raise Failure(f"{path} holds no net")
    return nets


def routed(net):
    return net.resistance > 0.0 or net.ground + net.coupling > 0.0


def check_same_nets(steps):
    """Every routed net of one extraction must be in every other."""
    for label, nets in steps:
        for other_label, other in steps:
            if other is nets:
                continue
            lost = sorted(name for name, net in nets.items() if routed(net) and name not in other)
            if lost:
                raise Failure(f"{len(lost)} routed nets of '{label}' are missing from '{other_label}' "
                              f"(first: {', '.join(lost[:3])})")


def read_table(path, key_columns):
    if not os.path.isfile(path):
        raise Failure(f"no table at {path}")
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for number, line in enumerate(file, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise Failure(f"{path}:{number}: {len(values)} columns, {len(header)} expected")
            row = dict(zip(header, values))
            rows[tuple(row[column] for column in key_columns)] = row
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


# Wires and vias of the DEF, by layer

DEF_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_cut_layers(lef_paths, def_path):
    """Cut layer of each via name, with the number of cuts it has."""
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name, cuts, layer = words[1], 0, None
                elif name and words[:1] == ["LAYER"]:
                    layer = words[1].rstrip(";")
                elif name and words[:1] == ["RECT"] and layer and ("Via" in layer or layer == "Cont"):
                    cuts += 1
                    vias[name] = (layer, cuts)
                elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    with open(def_path) as file:
        inside = False
        for line in file:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("-"):
                words = line.split()
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if layers:
                    vias[words[1]] = (layers.group(2), int(rows.group(1)) * int(rows.group(2)) if rows else 1)
    return vias


def read_def_wires(def_path, vias):
    """Length in um of each net's wires on each layer, and its vias by cut layer."""
    wires = {}
    scale = 1000.0
    with open(def_path) as file:
        inside = False
        name = None
        statement = []
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    head = text.split()
                    if len(head) < 2 or head[0] != "-":
                        continue
                    name = plain(head[1])
                    lengths = collections.Counter()
                    cuts = collections.Counter()
                    for element in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                        words = element.split()
                        if not words:
                            continue
                        layer = words[0]
                        points = DEF_POINT.findall(element)
                        x = y = None
                        for px, py in points:
                            nx = x if px == "*" else float(px)
                            ny = y if py == "*" else float(py)
                            if x is not None:
                                lengths[layer] += (abs(nx - x) + abs(ny - y)) / scale
                            x, y = nx, ny
                        tail = element.split(")")[-1].split()
                        if tail and tail[0] in vias:
                            cut, count = vias[tail[0]]
                            cuts[cut] += 1.0 / count
                    wires[name] = (lengths, cuts)
    if not wires:
        raise Failure(f"{def_path} holds no routed net")
    return wires


def solve(rows, values, columns):
    """Least squares of values on rows (lists of floats), by the normal equations."""
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    used = [i for i in range(size) if matrix[i][i] > 0.0]
    matrix = [[matrix[i][j] for j in used] for i in used]
    vector = [vector[i] for i in used]
    n = len(used)
    for k in range(n):
        pivot = max(range(k, n), key=lambda r: abs(matrix[r][k]))
        matrix[k], matrix[pivot] = matrix[pivot], matrix[k]
        vector[k], vector[pivot] = vector[pivot], vector[k]
        if abs(matrix[k][k]) < 1e-30:
            continue
        for r in range(k + 1, n):
            factor = matrix[r][k] / matrix[k][k]
            for c in range(k, n):
                matrix[r][c] -= factor * matrix[k][c]
            vector[r] -= factor * vector[k]
    result = [0.0] * n
    for k in reversed(range(n)):
        total = vector[k] - sum(matrix[k][c] * result[c] for c in range(k + 1, n))
        result[k] = total / matrix[k][k] if abs(matrix[k][k]) >= 1e-30 else 0.0
    return {columns[i]: result[position] for position, i in enumerate(used)}


def layer_fit(steps, wires):
    """Ohms per um of each layer and ohms per cut, and fF per um, that best fit each extraction."""
    layers = sorted({layer for lengths, _ in wires.values() for layer in lengths})
    cut_layers = sorted({cut for _, cuts in wires.values() for cut in cuts})
    names = sorted(set(wires).intersection(*[nets.keys() for _, nets in steps]))
    names = [name for name in names if sum(wires[name][0].values()) > 0.0]
    fits = []
    for label, nets in steps:
        rows = [[wires[name][0][layer] for layer in layers] + [wires[name][1][cut] for cut in cut_layers]
                for name in names]
        resistance = solve(rows, [nets[name].resistance for name in names], layers + cut_layers)
        rows = [[wires[name][0][layer] for layer in layers] + [1.0] for name in names]
        capacitance = solve(rows, [1e3 * (nets[name].ground + nets[name].coupling) for name in names],
                            layers + ["per net"])
        fits.append((label, resistance, capacitance))
    return layers, cut_layers, fits, len(names)


# Reports

def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def shares(parts):
    """Each part as a share of their sum."""
    whole = sum(parts)
    if abs(whole) < 1e-12:
        return ["-"] * len(parts)
    return [f"{100.0 * part / whole:.0f}%" for part in parts]


def steps_of(values, sign):
    """What each step between two extractions adds to the first one's optimism."""
    return [sign * (values[i] - values[i + 1]) for i in range(len(values) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--step", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SPEF", "STAGES", "ENDPOINTS"),
                        help="an extraction, its SPEF and the timer's stage and endpoint tables; "
                             "the first is compared with the last, and the steps between share out the change")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to fit values per layer and cut")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the via definitions")
    parser.add_argument("--rows", type=int, default=20, help="nets in the table")
    parser.add_argument("--near", type=float, default=1.0, help="slack in ns on the last step below which "
                                                                  "an endpoint counts as near")
    parser.add_argument("--margin", type=float, help="largest setup slack in ns by which the first extraction may "
                                                      "read a near endpoint better than the last")
    parser.add_argument("--out", required=True, help="folder for the tables")
    options = parser.parse_args()
    if len(options.step) < 2:
        raise Failure("give at least two steps")

    labels = [step[0] for step in options.step]
    spefs = [(label, read_spef(spef)) for label, spef, _, _ in options.step]
    check_same_nets(spefs)
    stages = [read_table(step[2], ("driver", "load")) for step in options.step]
    endpoints = [read_table(step[3], ("endpoint",)) for step in options.step]
    for label, rows in zip(labels[1:], stages[1:]):
        lost = sorted(set(stages[0]) - set(rows))
        if lost:
            raise Failure(f"{len(lost)} stages of '{labels[0]}' were not timed on '{label}' (first: {lost[0]})")
    os.makedirs(options.out, exist_ok=True)
    first, last = spefs[0][1], spefs[-1][1]
    steps = [f"{labels[i]} to {labels[i + 1]}" for i in range(len(labels) - 1)]
    report = []

    # Totals
    names = sorted(name for name in first if routed(first[name]))
    rows = []
    for label, nets in spefs:
        rows.append([label, f"{sum(nets[n].ground for n in names):.2f}", f"{sum(nets[n].coupling for n in names):.2f}",
                     f"{sum(nets[n].ground + nets[n].coupling for n in names):.2f}",
                     f"{sum(nets[n].resistance for n in names) / 1e3:.1f}"])
    report.append(f"Totals over {len(names)} routed nets\n")
    report.append(table(["extraction", "Cground pF", "Ccoupling pF", "C pF", "R kohm"], rows))

    # Per layer and cut
    if options.def_file:
        vias = read_cut_layers(options.lef, options.def_file)
        wires = read_def_wires(options.def_file, vias)
        layers, cut_layers, fits, count = layer_fit(spefs, wires)
        rows = [[label] + [f"{resistance.get(layer, 0.0):.3f}" for layer in layers] +
                [f"{resistance.get(cut, 0.0):.2f}" for cut in cut_layers] for label, resistance, _ in fits]
        report.append(f"\nResistance fitted over {count} nets, ohm per um of each layer and ohm per cut\n")
        report.append(table(["extraction"] + layers + cut_layers, rows))
        rows = [[label] + [f"{capacitance.get(layer, 0.0):.4f}" for layer in layers] +
                [f"{capacitance.get('per net', 0.0):.4f}"] for label, _, capacitance in fits]
        report.append("\nCapacitance fitted over the same nets, fF per um of each layer and fF per net\n")
        report.append(table(["extraction"] + layers + ["per net"], rows))

    # Stages
    def figures(nets, net, load):
        found = nets.get(plain(net))
        if found is None:
            return None
        return found.paths.get(plain(load), 0.0), 1e3 * found.ground, 1e3 * found.coupling

    worst = {}
    with open(os.path.join(options.out, "stages.tsv"), "w") as file:
        file.write("\t".join(["net", "driver", "load"] + [f"{label} {column}" for label in labels
                                                          for column in ("R", "Cground", "Ccoupling", "delay")]) + "\n")
        for key, row in stages[0].items():
            delays = [float(rows[key]["stage"]) for rows in stages]
            cells = []
            for (label, nets), delay in zip(spefs, delays):
                found = figures(nets, row["net"], row["load"])
                cells += ["-", "-", "-"] if found is None else [f"{found[0]:.1f}", f"{found[1]:.2f}", f"{found[2]:.2f}"]
                cells.append(f"{delay:.6f}")
            file.write("\t".join([row["net"], row["driver"], row["load"]] + cells) + "\n")
            difference = delays[0] - delays[-1]
            if row["net"] not in worst or difference < worst[row["net"]][0]:
                worst[row["net"]] = (difference, row["load"], delays)
    ranked = sorted(worst.items(), key=lambda item: item[1][0])[:options.rows]
    rows = []
    for net, (difference, load, delays) in ranked:
        a, b = figures(first, net, load), figures(last, net, load)
        rows.append([net, load] + [f"{value:.0f}" if index == 0 else f"{value:.1f}"
                                   for index in range(3) for value in (a[index], b[index])] +
                    [f"{1e3 * delays[0]:.1f}", f"{1e3 * delays[-1]:.1f}"] +
                    [f"{1e3 * part:.1f}" for part in [-difference] + steps_of(delays, -1)])
    report.append(f"\nNets whose stage '{labels[0]}' reads fastest against '{labels[-1]}', each at its load with the "
                  f"largest difference. R from the driver to that load in ohm, C in fF, delays in ps, and what each "
                  f"step adds to the difference in ps\n")
    report.append(table(["net", "load", f"R {labels[0]}", f"R {labels[-1]}", f"Cg {labels[0]}", f"Cg {labels[-1]}",
                         f"Cc {labels[0]}", f"Cc {labels[-1]}", f"delay {labels[0]}", f"delay {labels[-1]}",
                         "faster by"] + steps, rows))
    top = [sum(delays[index] for _, (_, _, delays) in ranked) for index in range(len(labels))]
    every = [sum(float(rows[key]["stage"]) for key in stages[0]) for rows in stages]
    for title, sums in ((f"these {len(ranked)} stages", top), (f"all {len(stages[0])} stages", every)):
        parts = steps_of(sums, -1)
        report.append(f"Summed over {title}, '{labels[0]}' is {1e3 * sum(parts):.0f} ps faster; shares "
                      + ", ".join(f"{step} {share}" for step, share in zip(steps, shares(parts))))

    # Endpoints
    common = [key for key in endpoints[0] if all(key in rows for rows in endpoints)]
    if not common:
        raise Failure("no endpoint is timed on every extraction")
    slack = {key: [float(rows[key]["slack"]) for rows in endpoints] for key in common}
    with open(os.path.join(options.out, "endpoints.tsv"), "w") as file:
        file.write("\t".join(["endpoint", "startpoint"] + labels) + "\n")
        for key in sorted(common, key=lambda key: slack[key][-1]):
            file.write("\t".join([key[0], endpoints[-1][key]["startpoint"]] +
                                 [f"{value:.6f}" for value in slack[key]]) + "\n")
    near = [key for key in common if slack[key][-1] < options.near]
    rows = []
    for title, keys in ((f"all {len(common)}", common), (f"{len(near)} under {options.near} ns", near)):
        gaps = [slack[key][0] - slack[key][-1] for key in keys]
        if not gaps:
            continue
        mean = [sum(slack[key][index] for key in keys) / len(keys) for index in range(len(labels))]
        rows.append([title, f"{percentile(gaps, 0.5):.4f}", f"{percentile(gaps, 0.9):.4f}",
                     f"{percentile(gaps, 0.99):.4f}", f"{max(gaps):.4f}", f"{min(gaps):.4f}",
                     f"{mean[0] - mean[-1]:.4f}"] + shares(steps_of(mean, 1)))
    report.append(f"\nSetup slack of each endpoint, '{labels[0]}' minus '{labels[-1]}', in ns, and the shares of "
                  "the mean\n")
    report.append(table(["endpoints", "median", "90%", "99%", "largest", "smallest", "mean"] + steps, rows))
    for index in (0, len(labels) - 1):
        worst_ends = sorted(common, key=lambda key: slack[key][index])[:10]
        rows = [[key[0], endpoints[index][key]["startpoint"]] + [f"{value:.4f}" for value in slack[key]]
                for key in worst_ends]
        report.append(f"\nWorst 10 endpoints on '{labels[index]}', setup slack in ns\n")
        report.append(table(["endpoint", "startpoint"] + labels, rows))

    text = "\n".join(report) + "\n"
    with open(os.path.join(options.out, "summary.txt"), "w") as file:
        file.write(text)
    print(text)

    # Margin
    # The repair closes setup on the first extraction, so it must not read a
    # near endpoint better than the last by more than its margin.
    verdict = ""
    if options.margin is not None:
        if not near:
            raise Failure(f"no endpoint under {options.near} ns to hold to the margin")
        key = max(near, key=lambda key: slack[key][0] - slack[key][-1])
        gap = slack[key][0] - slack[key][-1]
        if gap > options.margin:
            raise Failure(f"'{labels[0]}' reads {key[0]} {gap:.4f} ns better than '{labels[-1]}', "
                          f"beyond the margin of {options.margin:.3f} ns")
        verdict = f", largest difference near the worst {gap:.4f} ns ({key[0]}) within {options.margin:.3f} ns"
    print(f"PASS rc compare: {len(labels)} extractions, {len(names)} nets, {len(stages[0])} stages, "
          f"{len(common)} endpoints{verdict}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL rc compare: {error}", file=sys.stderr)
        sys.exit(1)
