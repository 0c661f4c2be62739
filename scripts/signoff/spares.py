#!/usr/bin/env python3
"""Spare cells of a routed layout: mix, ties, places and reach.

    spares.py --def FINAL.def --placed PLACED.def --scan SCAN.rpt --reach UM [--patch PATCH.txt]

Every cluster holds the planned mix and four tie cells, every spare input is
on a spare tie net of at most eight loads, no spare output is connected, no
spare is on a scan chain or in an SRAM halo, every spare is where it was
placed before global placement, and every standard cell lies within REACH um
(x + y) of a cluster's centre. A spare that a metal-only patch uses has
exactly the patch's pins on the patch's nets and its other inputs tied, and
every other pin that the patch names is on its net. Prints PASS or FAIL lines;
exits 1 on a fault.
"""

import argparse
import collections
import re
import sys

MIX = {
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 1, "sg13g2_inv_4": 1, "sg13g2_buf_1": 1,
    "sg13g2_buf_4": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_sdfrbpq_1": 1, "sg13g2_slgcp_1": 1, "sg13g2_tielo": 4,
}
INPUTS = {
    "sg13g2_nand2_1": {"A", "B"}, "sg13g2_nor2_1": {"A", "B"}, "sg13g2_inv_1": {"A"}, "sg13g2_inv_4": {"A"},
    "sg13g2_buf_1": {"A"}, "sg13g2_buf_4": {"A"}, "sg13g2_a21oi_1": {"A1", "A2", "B1"},
    "sg13g2_o21ai_1": {"A1", "A2", "B1"}, "sg13g2_mux2_1": {"A0", "A1", "S"}, "sg13g2_xor2_1": {"A", "B"},
    "sg13g2_sdfrbpq_1": {"D", "SCD", "SCE", "CLK", "RESET_B"}, "sg13g2_slgcp_1": {"GATE", "SCE", "CLK"},
}
OUTPUTS = {"Y", "X", "Q", "GCLK"}
TIE_OUTPUT = "L_LO"
TIE_FANOUT = 8
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_SIZE = (702.83, 136.97)
HALO = 20.0
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;(]*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_patch(path):
    """Instance -> {pin: net} from a patch table: instance, function, pin=net ..."""
    patch = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        pins = {}
        for pair in words[2:]:
            pin, _, net = pair.partition("=")
            if not pin or not net:
                sys.exit(f"spares: {path}:{number}: {pair} is not pin=net")
            pins[pin] = net.replace("\\", "")
        name = words[0].replace("\\", "")
        if len(words) < 3 or name in patch:
            sys.exit(f"spares: {path}:{number}: an instance needs a function and pins, once")
        patch[name] = pins
    if not patch:
        sys.exit(f"spares: {path} holds no patch")
    return patch


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
        section = self.section(text, "COMPONENTS", path)
        self.cells = {}
        for name, master, status, x, y, orient in COMPONENT.findall(section):
            self.cells[name.replace("\\", "")] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        if not self.cells:
            sys.exit(f"spares: no component read from {path}")
        self.nets = {}
        for name, pins in NET.findall(self.section(text, "NETS", path)):
            self.nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(pins)]

    @staticmethod
    def section(text, name, path):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"spares: {path} has no {name} section")
        return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--scan", required=True, help="scan chain report")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--patch", help="metal-only patch table")
    args = parser.parse_args()
    patch = read_patch(args.patch) if args.patch else {}

    final = Layout(args.def_file)
    placed = Layout(args.placed)
    scan = open(args.scan).read()
    faults = []

    # Mix
    spares = {name: cell for name, cell in final.cells.items() if name.startswith("spare_")}
    clusters = collections.defaultdict(list)
    for name, cell in spares.items():
        match = re.match(r"spare_c(\d+)_", name)
        if not match:
            faults.append(f"{name} follows no cluster name")
            continue
        clusters[match.group(1)].append((name, cell))
    for cluster, members in sorted(clusters.items()):
        mix = collections.Counter(cell[0] for _, cell in members)
        if mix != collections.Counter(MIX):
            faults.append(f"cluster {cluster} holds {dict(mix)}")
    if not clusters:
        faults.append("the layout has no spare cell")

    # Ties and open outputs
    pins_of = collections.defaultdict(dict)
    for net, pins in final.nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst][pin] = net
    for name, (master, *_rest) in sorted(spares.items()):
        used = patch.get(name, {})
        for pin, net in pins_of[name].items():
            if pin in used:
                continue
            if master == "sg13g2_tielo" and pin == TIE_OUTPUT:
                loads = [p for p in final.nets[net] if p != (name, pin)]
                if len(loads) > TIE_FANOUT or any(not inst.startswith("spare_") for inst, _ in loads):
                    faults.append(f"tie net {net} drives {len(loads)} pins, or a pin outside the spares")
            elif pin in OUTPUTS:
                faults.append(f"{name} output {pin} is connected to {net}")
            else:
                drivers = [p for p in final.nets[net]
                           if p[1] == TIE_OUTPUT and spares.get(p[0], ("",))[0] == "sg13g2_tielo"]
                if not drivers:
                    faults.append(f"{name} input {pin} is on {net}, which no spare tie drives")
        if master != "sg13g2_tielo":
            for pin in sorted(INPUTS[master] - set(pins_of[name])):
                faults.append(f"{name} input {pin} floats")

    # Pins of the patch
    for name, used in sorted(patch.items()):
        if name not in final.cells:
            faults.append(f"patch cell {name} is not in the layout")
            continue
        if not name.startswith("spare_"):
            pins_of[name] = {pin: net for net, pins in final.nets.items() for inst, pin in pins if inst == name}
        for pin, net in sorted(used.items()):
            if pins_of[name].get(pin) != net:
                faults.append(f"patch pin {name}/{pin} is on {pins_of[name].get(pin, 'no net')}, not {net}")

    # Places, status, scan
    for name, (master, status, x, y, orient) in sorted(spares.items()):
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        before = placed.cells.get(name)
        if before is None or before[2:] != (x, y, orient) or before[0] != master:
            faults.append(f"{name} moved or changed since global placement")
        # A spare flop that a fix uses joins a chain, every other spare stays off
        chained = re.search(rf"\b{re.escape(name)}\b", scan) is not None
        if name in patch and "SCD" in patch[name]:
            if not chained:
                faults.append(f"{name} takes a function in the patch and is on no scan chain")
        elif chained:
            faults.append(f"{name} is on a scan chain")

    # SRAM halos
    srams = [(x, y, orient) for master, _, x, y, orient in final.cells.values() if master == SRAM]
    for name, (master, status, x, y, orient) in sorted(spares.items()):
        for sram_x, sram_y, sram_orient in srams:
            top = sram_y + SRAM_SIZE[1] + (HALO if sram_orient == "N" else 0.0)
            bottom = sram_y - (HALO if sram_orient == "FS" else 0.0)
            if sram_x - HALO < x < sram_x + SRAM_SIZE[0] + HALO and bottom < y < top:
                faults.append(f"{name} lies in an SRAM or its halo")

    # Reach
    centres = []
    for cluster, members in sorted(clusters.items()):
        xs = [cell[2] for _, cell in members]
        ys = [cell[3] for _, cell in members]
        centres.append((cluster, sum(xs) / len(xs), sum(ys) / len(ys)))
    farthest = (0.0, "", "")
    for name, (master, status, x, y, orient) in final.cells.items():
        if name.startswith("spare_") or master == SRAM or NOT_LOGIC.match(master) or not centres:
            continue
        distance, cluster = min((abs(x - cx) + abs(y - cy), c) for c, cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    if farthest[0] > args.reach:
        faults.append(f"{farthest[1]} lies {farthest[0]:.0f} um from its nearest cluster, c{farthest[2]}, "
                      f"beyond the reach of {args.reach:.0f} um")

    count = len(spares)
    logic = sum(1 for name, (master, *_rest) in final.cells.items()
                if not NOT_LOGIC.match(master) and not name.startswith("spare_"))
    print(f"spares: {len(clusters)} clusters, {count} cells ({100.0 * count / max(1, logic):.2f}% of the {logic} other cells), "
          f"farthest cell {farthest[0]:.0f} um from a cluster ({farthest[1]}, c{farthest[2]})")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL spares: {len(faults)} faults")
        return 1
    spares_used = sorted(name for name in patch if name.startswith("spare_"))
    if spares_used:
        print(f"spares: {len(spares_used)} used by the patch: {' '.join(spares_used)}")
    print(f"PASS spares: {len(clusters)} clusters, every unused input tied, every unused output open, "
          f"the patch as listed, none on a chain but the patch's flops, none moved, every cell within {args.reach:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
