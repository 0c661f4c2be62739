#!/usr/bin/env python3
"""Chain lengths of a metal-only fix against those stitched in the layout it fixes.

Every chain keeps its length but the one that takes the fix's spare flop,
which gains exactly that flop.
"""
import argparse
import re
import sys


def chains(path):
    """Chain number -> (length, flop names listed under it)."""
    found = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
                sys.exit(f"FAIL scan lengths: {path}: unparsed chain line {line.strip()!r}")
            current = int(words[1])
            found[current] = (int(words[3]), [])
        elif current is not None and not words[0].startswith("scan_out"):
            found[current][1].append(words[0].replace("\\", ""))
    if not found:
        sys.exit(f"FAIL scan lengths: {path} lists no chain")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="chain report of the layout that the fix starts from")
    parser.add_argument("--after", required=True, help="chain list traced from the fixed layout")
    parser.add_argument("--added", required=True, help="the fix's spare flop")
    args = parser.parse_args()

    before = chains(args.before)
    after = chains(args.after)
    faults = []
    if sorted(before) != sorted(after):
        faults.append(f"chains {sorted(before)} before, {sorted(after)} after")
    grown = []
    for number in sorted(set(before) & set(after)):
        old, new = before[number][0], after[number][0]
        if new != len(after[number][1]) and after[number][1]:
            faults.append(f"chain {number} is given {new} flops and lists {len(after[number][1])}")
        if new == old + 1 and args.added in after[number][1]:
            grown.append(number)
        elif new != old:
            faults.append(f"chain {number} has {new} flops, {old} before")
    if len(grown) != 1:
        faults.append(f"{args.added} is on {len(grown)} chains that grew by one, not on one")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL scan lengths: {len(faults)} faults")
        return 1
    print(f"PASS scan lengths: {len(after)} chains as stitched, chain {grown[0]} longer by {args.added}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
