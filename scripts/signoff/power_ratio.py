"""Idle against sustained standard-cell power from two report_power files."""

import json
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
LIMIT = 0.15
LEAST_ANNOTATED = 0.95


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL power: {error}")
    power = {}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not found:
            sys.exit(f"FAIL power: {path} has no {group} line")
        try:
            power[group] = float(found.group(4))
        except ValueError:
            sys.exit(f"FAIL power: {path} gives no number for {group}: {found.group(0).strip()}")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        sys.exit(f"FAIL power: {path} does not say how many pins the activity annotated")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    power["annotated"] = int(annotated.group(1)) / pins if pins else 0.0
    power["cells"] = power["Total"] - power["Macro"] - power["Pad"]
    return power


def signoff_power(path):
    """The sign-off's workload power, and its standard-cell part, from its report."""
    if not os.path.exists(path):
        print(f"note: no sign-off report {path}, so its workload power is not shown")
        return
    try:
        figures = json.load(open(path))["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"]) + float(figures.get("pad_power_mw", 0.0))
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL power: {path} gives no workload power ({error})")
    print(f"sign-off workload power {total:.2f} mW: standard cells {total - macros:.2f} mW, "
          f"SRAMs {macros:.2f} mW ({path})")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--signoff"]:
        if len(arguments) < 2:
            sys.exit("usage: power_ratio.py [--signoff REPORT_JSON] BUSY_REPORT IDLE_REPORT [IDLE_REPORT ...]")
        signoff_power(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: power_ratio.py [--signoff REPORT_JSON] BUSY_REPORT IDLE_REPORT [IDLE_REPORT ...]")
    busy = read_report(arguments[0])
    idles = [(path, read_report(path)) for path in arguments[1:]]
    names = [re.sub(r"_power\.rpt$", "", path.rsplit("/", 1)[-1]) for path, _ in idles]

    print(f"{'mW':<22}{'sustained':>12}" + "".join(f"{name:>16}" for name in names))
    for label, key in (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
                       ("standard cells", "cells"), ("SRAMs, apart", "Macro")):
        print(f"{label:<22}{busy[key] * 1e3:>12.4f}" + "".join(f"{idle[key] * 1e3:>16.4f}" for _, idle in idles))
    print(f"{'pins annotated':<22}{busy['annotated']:>12.1%}"
          + "".join(f"{idle['annotated']:>16.1%}" for _, idle in idles))

    failed = False
    for name, power in [("sustained", busy)] + list(zip(names, [idle for _, idle in idles])):
        if power["annotated"] < LEAST_ANNOTATED:
            print(f"FAIL power: the {name} activity annotates {power['annotated']:.1%} of the pins, "
                  f"at least {LEAST_ANNOTATED:.0%} needed")
            failed = True
    if busy["cells"] <= 0.0:
        print("FAIL power: no standard-cell power in the sustained window")
        return 1

    ratios = [(idle["cells"] / busy["cells"], name) for name, (_, idle) in zip(names, idles)]
    for ratio, name in ratios:
        print(f"note: {name} takes {ratio:.1%} of the sustained standard-cell power")
    ratio, name = max(ratios)
    verdict = "PASS" if ratio <= LIMIT and not failed else "FAIL"
    print(f"{verdict} idle power: standard cells at idle take at most {ratio:.1%} of the sustained power "
          f"({name}), limit {LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
