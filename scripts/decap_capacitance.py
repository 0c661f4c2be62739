#!/usr/bin/env python3
"""Supply capacitance and leakage of the kit's decap and fill cells at the typical corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_1", "sg13g2_fill_2"]
SUPPLY = 1.2
TEMPERATURE = 25
FREQUENCY = 140e6


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def write_deck(path, pdk, cells):
    models = pdk / "libs.tech/ngspice/models/cornerMOSlv.lib"
    netlist = pdk / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    lines = [
        "Decap and fill cells, capacitance and leakage from VDD to VSS",
        f".lib {models} mos_tt",
        f".include {netlist}",
        f".temp {TEMPERATURE}",
        "",
    ]

    # one supply per cell
    # The AC magnitude of 1 V is only a unit: the AC analysis is linearized
    # around the DC bias, so the cell sees 1.2 V and no swing.
    for index, cell in enumerate(cells, 1):
        lines.append(f"Vsupply{index} supply{index} 0 dc {SUPPLY} ac 1")
        lines.append(f"Xcell{index} supply{index} 0 {cell}")
    lines.append("")

    # leakage at the DC bias
    lines += [".control", "op"]
    for index, cell in enumerate(cells, 1):
        lines.append(f"let leakage{index} = -i(vsupply{index}) * {SUPPLY}")
        lines.append(f'echo "leakage {cell} $&leakage{index}"')

    # capacitance from the imaginary part of the supply current, C = Im(I) / (2 pi f V)
    lines.append(f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    for index, cell in enumerate(cells, 1):
        lines.append(f"let capacitance{index} = -imag(i(vsupply{index})) / (2 * pi * {FREQUENCY:g})")
        lines.append(f'echo "capacitance {cell} $&capacitance{index}"')
    lines += ["quit", ".endc", ".end", ""]

    path.write_text("\n".join(lines))


def run_ngspice(work, deck, pdk_root):
    shutil.copy(pdk_root / "ihp-sg13g2/libs.tech/ngspice/.spiceinit", work / ".spiceinit")
    environment = dict(os.environ, PDK_ROOT=str(pdk_root), PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    log = work / "ngspice.log"
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=600)
    except FileNotFoundError:
        fail("ngspice is not on the PATH")
    except subprocess.TimeoutExpired:
        fail("ngspice ran past 10 minutes")
    log.write_text(result.stdout)

    errors = [line.strip() for line in result.stdout.splitlines() if line.lstrip().startswith("Error")]
    if result.returncode != 0 or errors:
        detail = "\n  ".join(errors) if errors else "no error line"
        fail(f"ngspice exited with {result.returncode} (log {log}):\n  {detail}")
    return result.stdout


def read_results(output, cells):
    found = {}
    for kind, cell, value in re.findall(r"^(leakage|capacitance) (\S+) (\S+)\s*$", output, re.M):
        try:
            found[kind, cell] = float(value)
        except ValueError:
            fail(f"ngspice gave no number for the {kind} of {cell} ({value})")
    missing = [f"{kind} of {cell}" for cell in cells for kind in ("leakage", "capacitance")
               if (kind, cell) not in found]
    if missing:
        fail("missing from the ngspice output: " + ", ".join(missing))
    return found


def read_liberty(path, cells):
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1) if unit else None)
    if scale is None:
        fail(f"no leakage_power_unit that can be read in {path}")

    figures = {}
    for cell in cells:
        start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*{{", text)
        if start is None:
            fail(f"{cell} is not in {path}")
        following = re.search(r"\bcell\s*\(", text[start.end():])
        body = text[start.end(): start.end() + following.start()] if following else text[start.end():]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", body)
        if area is None or leakage is None:
            fail(f"{cell} has no area or cell_leakage_power in {path}")
        figures[cell] = (float(area.group(1)), float(leakage.group(1)) * scale)
    return figures


def figure(value, digits):
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def print_table(cells, results, liberty):
    header = ["Cell", "Area (um2)", "C (fF)", "C/area (fF/um2)", "Leakage (nW)", "Liberty leakage (nW)"]
    rows = []
    for cell in cells:
        area, liberty_leakage = liberty[cell]
        capacitance = results["capacitance", cell] * 1e15
        leakage = results["leakage", cell] * 1e9
        rows.append([cell, figure(area, 4), figure(capacitance, 2), figure(capacitance / area, 3),
                     figure(leakage, 4), figure(liberty_leakage, 4)])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder for the deck and the ngspice log")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--liberty", type=Path,
                        default=flow_home / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    arguments = parser.parse_args()

    pdk = arguments.pdk_root / "ihp-sg13g2"
    if not pdk.is_dir():
        fail(f"no ihp-sg13g2 under {arguments.pdk_root}")
    if not arguments.liberty.is_file():
        fail(f"no Liberty file {arguments.liberty}")

    arguments.work.mkdir(parents=True, exist_ok=True)
    deck = arguments.work / "decap_capacitance.cir"
    write_deck(deck, pdk, arguments.cells)
    output = run_ngspice(arguments.work, deck, arguments.pdk_root)
    results = read_results(output, arguments.cells)
    liberty = read_liberty(arguments.liberty, arguments.cells)

    print(f"{SUPPLY} V, {TEMPERATURE} C, mos_tt, AC at {FREQUENCY / 1e6:g} MHz")
    print()
    print_table(arguments.cells, results, liberty)


if __name__ == "__main__":
    main()
