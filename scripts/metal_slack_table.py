#!/usr/bin/env python3
"""Slack of the endpoints that the metal-only fix changes, before and after it.

Reads the endpoint section of flow/metal_timing.tcl's reports, one pair for
each corner, and prints one table of setup and hold slack in ns.
"""
import argparse
import sys


def endpoints(path):
    """Setup and hold slack of each endpoint in a report."""
    found = {}
    with open(path) as report:
        lines = report.read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("endpoint "))
    except StopIteration:
        sys.exit(f"FAIL slack table: {path} has no endpoint section")
    for line in lines[start + 1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != 3:
            sys.exit(f"FAIL slack table: {path}: unparsed line {line!r}")
        found[words[0]] = tuple(None if value == "-" else float(value) for value in words[1:])
    if not found:
        sys.exit(f"FAIL slack table: {path} lists no endpoint")
    return found


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BEFORE", "AFTER"))
    args = parser.parse_args()

    tables = []
    for name, before, after in args.corner:
        old = endpoints(before)
        new = endpoints(after)
        if set(old) != set(new):
            sys.exit(f"FAIL slack table: {name}: the two reports list different endpoints")
        tables.append((name, old, new))

    names = sorted(tables[0][1])
    columns = [f"{check}_{corner}_{side}" for corner, _, _ in tables for check in ("setup", "hold")
               for side in ("before", "after")]
    worst = {column: None for column in columns}
    rows = []
    for endpoint in names:
        values = []
        for corner, old, new in tables:
            for check in (0, 1):
                values += [old[endpoint][check], new[endpoint][check]]
        for column, value in zip(columns, values):
            if value is not None and (worst[column] is None or value < worst[column]):
                worst[column] = value
        rows.append((endpoint, values))

    print("# Slack in ns of the endpoints that the fix changes, written by scripts/metal_slack_table.py")
    print(f"{'endpoint':52s} " + " ".join(f"{column:>18s}" for column in columns))
    print(f"{'worst':52s} " + " ".join(f"{text(worst[column]):>18s}" for column in columns))
    print()
    for endpoint, values in rows:
        print(f"{endpoint:52s} " + " ".join(f"{text(value):>18s}" for value in values))


if __name__ == "__main__":
    main()
