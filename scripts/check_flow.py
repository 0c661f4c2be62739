"""Fails the layout flow on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply."""

import argparse
import pathlib
import re
import sys

STA_UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing)")
SYNTH_UNMATCHED = re.compile(r"\[SDC-002\]")


def read(path, faults):
    if not path.is_file():
        faults.append(f"{path}: missing")
        return []
    return path.read_text(errors="replace").splitlines()


def figure(lines, key, path, faults):
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == key:
            return int(words[1])
    faults.append(f"{path}: no line '{key} N'")
    return None


def check_constraints(reports, stage, faults):
    path = reports / f"{stage}_constraints.rpt"
    lines = read(path, faults)
    count = figure(lines, "unconstrained_endpoints", path, faults)
    if count:
        faults.append(f"{path}: {count} unconstrained endpoints")
    for line in lines:
        if re.search(r"unclocked|no clock", line, re.I) and not line.startswith("unconstrained_endpoints"):
            faults.append(f"{path}: {line.strip()}")


def check_unmatched(logs, synth_log, sdc_name, faults):
    log_files = sorted(logs.glob("*.log"))
    if not log_files:
        faults.append(f"{logs}: no logs")
    for path in log_files:
        for line in read(path, faults):
            if STA_UNMATCHED.search(line):
                faults.append(f"{path.name}: {line.strip()}")
    for line in read(synth_log, faults):
        if SYNTH_UNMATCHED.search(line) and sdc_name in line:
            faults.append(f"{synth_log.name}: {line.strip()}")


def check_macros(reports, stage, expected, faults):
    path = reports / f"{stage}_macros.rpt"
    lines = read(path, faults)
    legal = [line for line in lines if line.startswith("legal ")]
    for line in lines:
        if line.startswith("illegal "):
            faults.append(f"{path}: {line}")
    if len(legal) != expected and path.is_file():
        faults.append(f"{path}: {len(legal)} legal macros, expected {expected}")


def check_supplies(reports, stages, faults):
    for stage in stages:
        path = reports / f"{stage}_supply.rpt"
        lines = read(path, faults)
        missing = figure(lines, "unconnected_supply_pins", path, faults)
        if missing:
            faults.append(f"{path}: {missing} supply pins on no net")
        nets = [line.split() for line in lines if line.startswith("net ")]
        if not nets and path.is_file():
            faults.append(f"{path}: no supply nets")
        for words in nets:
            if words[-2:] != ["connected", "1"]:
                faults.append(f"{path}: grid of {words[1]} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--synth-log", type=pathlib.Path, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--sdc", default="cheju_mc.sdc")
    parser.add_argument("--macros", type=int, default=8)
    args = parser.parse_args()

    faults = []
    check_constraints(args.reports, args.stage, faults)
    check_unmatched(args.logs, args.synth_log, args.sdc, faults)
    check_macros(args.reports, args.stage, args.macros, faults)
    check_supplies(args.reports, ["2_4_floorplan_pdn", args.stage], faults)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flow checks at {args.stage}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
