#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

The layout session extracts at nominal capacitance, while the sign-off times
the slow corner on 1.12 times it and the fast corner on 0.88 times it, so the
ECO's own timing reads a copy scaled to its corner (doc/plan.rst, Next layout).
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    args = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "*C_UNIT" and words[1:] != ["1", "PF"]:
                sys.exit(f"FAIL scale spef: capacitance unit {' '.join(words[1:])}, not 1 PF")
            if words and words[0].startswith("*"):
                if words[0] == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"FAIL scale spef: unparsed net line {line.strip()!r}")
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
                section = words[0] if words[0] in ("*CONN", "*CAP", "*RES", "*END") else section
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"FAIL scale spef: unparsed capacitance line {line.strip()!r}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)
    if section != "*END" or nets == 0:
        sys.exit(f"FAIL scale spef: {args.spef_in} is cut short or has no net")
    print(f"scale spef: {nets} nets, {caps} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
