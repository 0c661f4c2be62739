#!/usr/bin/env python3
"""Writes a miniature routed block with its timer table, extraction and
activity, for the signal-net current screen's self-tests where no routed
layout is built.

The line of small buffers is long enough that the nets run past a thousand
lines of the DEF.
"""

import argparse
import os

UNITS = 1000
DIE = (120000, 68040)
CORE_X = (4800, 115200)
SITE = 480
ROW_HEIGHT = 3780
FIRST_ROW = 7560
ROWS = 14
DELAYS = 140
DELAYS_PER_ROW = 14
DELAY_PITCH = 7680

CORE_PERIOD = 6.0
RING_PERIOD = 40.0
SHIFT_PERIOD = 40.0
WIRE_FF_PER_UM = 0.2
OHM_PER_UM = 0.55
VIA_OHM = 20.0

# Pin places from the cell's left edge in DBU, and the larger of the fast
# corner's rise and fall capacitance in fF, as the timer gives them
MASTERS = {
    "sg13g2_buf_1": (1920, {"A": (480, 2.46791), "X": (1440, 0.0)}),
    "sg13g2_buf_4": (3840, {"A": (480, 4.11337), "X": (3360, 0.0)}),
    "sg13g2_buf_16": (12000, {"A": (960, 18.6318), "X": (10560, 0.0)}),
    "sg13g2_sdfrbpq_1": (16800, {"CLK": (1440, 3.19906), "D": (3360, 3.01491), "SCD": (4800, 3.11766),
                                 "SCE": (6240, 5.5898), "RESET_B": (9600, 5.40816), "Q": (15840, 0.0)}),
    "sg13g2_dfrbpq_1": (12960, {"CLK": (1440, 3.19043), "D": (3360, 1.52335), "RESET_B": (7680, 5.55711),
                                "Q": (12000, 0.0)}),
    "sg13g2_tiehi": (1920, {"L_HI": (1440, 0.0)}),
}

VIAS = """VIAS 1 ;
    - via1_2_290_850_2_1_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 125  + ROWCOL 2 1  ;
END VIAS"""

RULES = """NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES"""


def row_y(row):
    return FIRST_ROW + row * ROW_HEIGHT


class Block:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.nets = []

    def cell(self, name, master, x, row):
        self.cells[name] = (master, x, row)

    def port(self, name, direction, x, y):
        layer = "Metal3" if x in (360, DIE[0] - 360) else "Metal2"
        self.ports[name] = (direction, layer, x, y)

    def net(self, name, kind, clocks, driver, loads, trunk, use="SIGNAL", toggles_per_cycle=0.2):
        self.nets.append({"name": name, "kind": kind, "clocks": clocks, "driver": driver, "loads": loads,
                          "trunk": trunk, "use": use, "toggles_per_cycle": toggles_per_cycle})

    def terminal(self, reference):
        """(layer, x, y, SPEF name, pin capacitance) of an instance pin or a port."""
        if "." in reference:
            instance, pin = reference.split(".")
            master, x, row = self.cells[instance]
            offset, capacitance = MASTERS[master][1][pin]
            return "Metal1", x + offset, row_y(row) + ROW_HEIGHT // 2, (instance, pin), capacitance
        _, layer, x, y = self.ports[reference]
        return layer, x, y, reference, 0.0

    def place(self, reference):
        if "." in reference:
            master, x, row = self.cells[reference.split(".")[0]]
            return (x + MASTERS[master][0] / 2) / UNITS, (row_y(row) + ROW_HEIGHT / 2) / UNITS
        _, _, x, y = self.ports[reference]
        return x / UNITS, y / UNITS


# Netlist and placement

def build():
    block = Block()

    # Line of buffers
    for index in range(DELAYS):
        band, column = divmod(index, DELAYS_PER_ROW)
        if band % 2:
            column = DELAYS_PER_ROW - 1 - column
        block.cell(f"u_delay_{index}", "sg13g2_buf_1", 9600 + column * DELAY_PITCH, band)

    # Control row and flop row
    control = DELAYS // DELAYS_PER_ROW + 1
    flops = control + 1
    block.cell("u_tie", "sg13g2_tiehi", 19200, control)
    block.cell("u_scan_buffer", "sg13g2_buf_4", 28800, control)
    block.cell("clkbuf_0_clk_core", "sg13g2_buf_16", 52800, control)
    block.cell("u_ring_flop", "sg13g2_dfrbpq_1", 86400, control)
    for index in range(4):
        block.cell(f"u_stage_{index}", "sg13g2_sdfrbpq_1", 9600 + index * 24000, flops)

    # Ports
    block.port("clk_core", "INPUT", 60000, 360)
    block.port("scan_en", "INPUT", 30240, 360)
    block.port("clk_ring", "INPUT", 88320, 360)
    block.port("ring_in", "INPUT", 95040, 360)
    block.port("ring_out", "OUTPUT", 101760, 360)
    block.port("data_in", "INPUT", 360, row_y(0) + 600)
    block.port("data_out", "OUTPUT", DIE[0] - 360, row_y(flops) + 2700)

    # Clocks
    stages = [f"u_stage_{index}" for index in range(4)]
    block.net("clk_core", "clock", "clk_core", "clk_core", ["clkbuf_0_clk_core.A"], row_y(control) + 600,
              use="CLOCK", toggles_per_cycle=2.0)
    block.net("clknet_0_clk_core", "clock", "clk_core", "clkbuf_0_clk_core.X", [f"{stage}.CLK" for stage in stages],
              row_y(flops) + 600, use="CLOCK", toggles_per_cycle=2.0)
    block.net("clk_ring", "clock", "clk_ring", "clk_ring", ["u_ring_flop.CLK"], row_y(control) + 600,
              use="CLOCK", toggles_per_cycle=2.0 * CORE_PERIOD / RING_PERIOD)

    # Test controls and the tie
    block.net("scan_en", "shift", "unclocked", "scan_en", ["u_scan_buffer.A"], row_y(control) + 2700,
              toggles_per_cycle=0.0)
    block.net("scan_en_buffered", "shift", "unclocked", "u_scan_buffer.X", [f"{stage}.SCE" for stage in stages],
              row_y(flops) + 3300, toggles_per_cycle=0.0)
    block.net("reset_tie", "constant", "-", "u_tie.L_HI", [f"{stage}.RESET_B" for stage in stages]
              + ["u_ring_flop.RESET_B"], row_y(flops) + 1200, toggles_per_cycle=0.0)

    # Data
    block.net("data_in", "signal", "clk_core", "data_in", ["u_delay_0.A"], row_y(0) + 600)
    for index in range(DELAYS - 1):
        band = index // DELAYS_PER_ROW
        if (index + 1) // DELAYS_PER_ROW == band:
            trunk = row_y(band) + (1200 if index % 2 == 0 else 2700)
        else:
            trunk = row_y(band + 1) + 600
        block.net(f"delay_{index}", "signal", "clk_core", f"u_delay_{index}.X", [f"u_delay_{index + 1}.A"], trunk)
    block.net(f"delay_{DELAYS - 1}", "signal", "clk_core", f"u_delay_{DELAYS - 1}.X", ["u_stage_0.D"],
              row_y(control - 1) + ROW_HEIGHT // 2)
    for index in range(3):
        block.net(f"stage_{index}", "signal", "clk_core", f"u_stage_{index}.Q",
                  [f"u_stage_{index + 1}.D", f"u_stage_{index + 1}.SCD"], row_y(flops) + 2700)
    block.net("data_out", "signal", "clk_core", "u_stage_3.Q", ["data_out"], row_y(flops) + 2700)
    block.net("ring_in", "signal", "clk_ring", "ring_in", ["u_ring_flop.D"], row_y(control) + 1200)
    block.net("ring_out", "signal", "clk_ring", "u_ring_flop.Q", ["ring_out"], row_y(control) + 2700)
    block.nets.sort(key=lambda net: net["name"])
    return block


# Routing

def route(block, net):
    """DEF routing statements, and the extraction's nodes and resistors of one net.

    Every pin drops on Metal2 to a Metal3 trunk at the net's trunk height. A
    Metal3 port sits on the trunk itself.
    """
    trunk = net["trunk"]
    terminals = [block.terminal(net["driver"])] + [block.terminal(load) for load in net["loads"]]
    wires = []
    vias = []
    branches = []
    for index, (layer, x, y, name, _) in enumerate(terminals):
        if layer == "Metal3":
            if y != trunk:
                raise ValueError(f"port {name} of net {net['name']} is off its trunk")
            branches.append((name, x, 0, 0))
            continue
        wires.append(f"Metal2 ( {x} {y} ) ( * {trunk} )")
        vias.append(f"Metal2 ( {x} {trunk} ) Via2_YX")
        cuts = 1
        if layer == "Metal1":
            via = "Via1_XY"
            if net["name"] == "clknet_0_clk_core" and index == 0:
                via = "via1_2_290_850_2_1_410_410"
            vias.append(f"Metal1 ( {x} {y} ) {via}")
            cuts = 2
        branches.append((name, x, abs(trunk - y), cuts))
    columns = sorted({x for _, x, _, _, _ in terminals})
    for left, right in zip(columns, columns[1:]):
        wires.append(f"Metal3 ( {left} {trunk} ) ( {right} * )")
    return wires + vias, branches, columns


def statements(block, net):
    pins = []
    for reference in [net["driver"]] + net["loads"]:
        if "." in reference:
            pins.append("( {} {} )".format(*reference.split(".")))
        else:
            pins.append(f"( PIN {reference} )")
    header = f"    - {net['name']} {' '.join(pins)} + USE {net['use']}"
    if net["use"] == "CLOCK":
        header += " + NONDEFAULTRULE CTS_NDR_0"
    shapes, _, _ = route(block, net)
    lines = [header, f"      + ROUTED {shapes[0]}"] + [f"      NEW {shape}" for shape in shapes[1:]]
    lines[-1] += " ;"
    return lines


# Files

def write_def(block, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cheju_mc ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    sites = (CORE_X[1] - CORE_X[0]) // SITE
    for row in range(ROWS):
        orientation = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {CORE_X[0]} {row_y(row)} {orientation} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines += [VIAS, RULES, f"COMPONENTS {len(block.cells)} ;"]
    for name, (master, x, row) in sorted(block.cells.items()):
        orientation = "FS" if row % 2 == 0 else "N"
        lines.append(f"    - {name} {master} + PLACED ( {x} {row_y(row)} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {len(block.ports)} ;"]
    for name, (direction, layer, x, y) in sorted(block.ports.items()):
        box = "( -100 -360 ) ( 100 360 )" if layer == "Metal2" else "( -360 -100 ) ( 360 100 )"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} {box}", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"NETS {len(block.nets)} ;"]
    for net in block.nets:
        lines += statements(block, net)
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return lines.index("END NETS") - lines.index(f"NETS {len(block.nets)} ;") - 1


def write_spef(block, path):
    nets = {net["name"]: index + 1 for index, net in enumerate(block.nets)}
    instances = {name: len(nets) + index + 1 for index, name in enumerate(sorted(block.cells))}
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "cheju_mc"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "signal_em_fixture.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{index} {name}" for name, index in nets.items()]
    lines += [f"*{index} {name}" for name, index in instances.items()]
    lines += ["", "*PORTS"]
    for name, (direction, _, _, _) in sorted(block.ports.items()):
        lines.append(f"{name} {'I' if direction == 'INPUT' else 'O'}")
    lines.append("")

    def node(name):
        if isinstance(name, tuple):
            return f"*{instances[name[0]]}:{name[1]}"
        return name

    for net in block.nets:
        number = nets[net["name"]]
        _, branches, columns = route(block, net)
        trunk_nodes = {x: f"*{number}:{index + 1}" for index, x in enumerate(columns)}
        capacitance = {}
        resistors = []
        for name, x, length, cuts in branches:
            pin = node(name)
            if length == 0 and cuts == 0:
                trunk_nodes[x] = pin
                continue
            share = length / UNITS * WIRE_FF_PER_UM / 2
            capacitance[pin] = capacitance.get(pin, 0.0) + share
            capacitance[trunk_nodes[x]] = capacitance.get(trunk_nodes[x], 0.0) + share
            resistors.append((pin, trunk_nodes[x], length / UNITS * OHM_PER_UM + cuts * VIA_OHM))
        for left, right in zip(columns, columns[1:]):
            share = (right - left) / UNITS * WIRE_FF_PER_UM / 2
            for point in (left, right):
                capacitance[trunk_nodes[point]] = capacitance.get(trunk_nodes[point], 0.0) + share
            resistors.append((trunk_nodes[left], trunk_nodes[right], (right - left) / UNITS * OHM_PER_UM))
        lines += [f"*D_NET *{number} {sum(capacitance.values()) / 1e3:.6g}", "*CONN"]
        # A port that drives the net is an input of the block.
        for index, reference in enumerate([net["driver"]] + net["loads"]):
            if "." in reference:
                instance, pin = reference.split(".")
                direction = "O" if index == 0 else "I"
                lines.append(f"*I *{instances[instance]}:{pin} {direction} *D {block.cells[instance][0]}")
            else:
                lines.append(f"*P {reference} {'I' if index == 0 else 'O'}")
        lines.append("*CAP")
        lines += [f"{index + 1} {name} {value / 1e3:.6g}" for index, (name, value) in enumerate(capacitance.items())]
        lines.append("*RES")
        lines += [f"{index + 1} {one} {other} {ohms:.4f}" for index, (one, other, ohms) in enumerate(resistors)]
        lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(block, path):
    lines = ["# record\tname\tkind\tclocks\tpin_ff\tdrivers\tdriver_um",
             "liberty\tsg13g2_stdcell_fast_1p32V_m40C.lib",
             f"clock\tclk_core\tfunc\t{CORE_PERIOD:.4f}", f"clock\tclk_ring\tfunc\t{RING_PERIOD:.4f}"]
    for net in block.nets:
        pin_ff = sum(block.terminal(load)[4] for load in net["loads"])
        x, y = block.place(net["driver"])
        fields = [net["name"], net["kind"], net["clocks"], f"{pin_ff:.5f}", net["driver"], f"{x:.3f},{y:.3f}"]
        lines.append("\t".join(["net"] + fields))
    lines += [f"clock\tclk_core\tshift\t{SHIFT_PERIOD:.4f}", f"clock\tclk_ring\tshift\t{SHIFT_PERIOD:.4f}", "end", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_activity(block, path):
    lines = []
    for net in block.nets:
        rate = net["toggles_per_cycle"] / CORE_PERIOD * 1e9
        duty = 0.5 if rate else 1
        lines.append(f'set "::so::activity({net["driver"]})" {{{rate:g} {duty}}}')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    block = build()
    net_lines = write_def(block, os.path.join(args.out, "6_final.def"))
    write_spef(block, os.path.join(args.out, "slow_1p08V_125C.spef"))
    write_table(block, os.path.join(args.out, "nets.tsv"))
    write_activity(block, os.path.join(args.out, "activity.tcl"))
    print(f"signal net fixture in {args.out}: {len(block.nets)} nets on {net_lines} lines, {len(block.cells)} cells")


if __name__ == "__main__":
    main()
