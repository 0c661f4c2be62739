#!/usr/bin/env python3
"""Hand-off SPEF of each corner against the typical one, read back."""
import argparse
import sys

# Each figure carries the 6 significant digits that scale_spef.py writes, so
# it lies within 5e-6 of its value and a ratio of two within about 1e-5. We
# allow twice that.
TOLERANCE = 2e-5

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL handoff SPEF: {message}")
    sys.exit(1)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line_number}: '{text}' is no number")


def read_spef(path):
    """Capacitance and resistance of each net by its full name, in pF and ohm."""
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path} does not open: {error}")
    names = {}
    units = {}
    nets = {}
    section = "header"
    net = None
    with source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNITS:
                    fail(f"{path} line {line_number}: unparsed unit '{line.strip()}'")
                units[keyword] = number(words[1], path, line_number) * UNITS[words[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS"):
                if net is not None:
                    fail(f"{path} line {line_number}: {keyword} inside net {net}")
                section = keyword
            elif keyword == "*D_NET":
                if net is not None:
                    fail(f"{path} line {line_number}: net {net} has no *END")
                if len(words) != 3 or "*C_UNIT" not in units or "*R_UNIT" not in units:
                    fail(f"{path} line {line_number}: unparsed net line '{line.strip()}', or no units before it")
                net = names.get(words[1], words[1])
                if net in nets:
                    fail(f"{path} line {line_number}: net {net} given twice")
                nets[net] = [number(words[2], path, line_number) * units["*C_UNIT"], 0.0, 0.0]
                section = "*D_NET"
            elif net is not None and keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif net is not None and keyword == "*END":
                net = None
                section = "*END"
            elif section == "header" and keyword.startswith("*"):
                continue
            elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                continue
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                continue
            elif section == "*CAP" and len(words) in (3, 4) and keyword.isdigit():
                nets[net][1] += number(words[-1], path, line_number) * units["*C_UNIT"]
            elif section == "*RES" and len(words) == 4 and keyword.isdigit():
                nets[net][2] += number(words[-1], path, line_number) * units["*R_UNIT"]
            else:
                fail(f"{path} line {line_number}: unparsed line '{line.strip()}' in section {section}")
    if net is not None:
        fail(f"{path} is cut short in net {net}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def off(value, reference, ratio):
    """Relative distance of value from ratio times reference."""
    expected = ratio * reference
    scale = max(abs(value), abs(expected))
    return abs(value - expected) / scale if scale > 0.0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="corner whose SPEF the others are compared with")
    parser.add_argument("corners", nargs="+", help="CORNER FACTOR SPEF, for each corner")
    args = parser.parse_args()
    if len(args.corners) % 3:
        fail(f"corners are given as CORNER FACTOR SPEF, not as '{' '.join(args.corners)}'")
    corners = {}
    for at in range(0, len(args.corners), 3):
        corner, factor, path = args.corners[at:at + 3]
        try:
            corners[corner] = (float(factor), path)
        except ValueError:
            fail(f"corner {corner} has no factor but '{factor}'")
    if args.reference not in corners or len(corners) < 2:
        fail(f"no {args.reference} SPEF, or nothing to compare it with")

    reference_factor, reference_path = corners.pop(args.reference)
    reference = read_spef(reference_path)
    reference_total = sum(figures[1] for figures in reference.values())
    print(f"note: {args.reference} {reference_path}, {len(reference)} nets, {reference_total:.4f} pF, "
          f"factor {reference_factor}")

    failed = False
    for corner, (factor, path) in corners.items():
        nets = read_spef(path)
        ratio = factor / reference_factor
        missing = sorted(set(reference) - set(nets))
        extra = sorted(set(nets) - set(reference))
        if missing or extra:
            print(f"FAIL handoff SPEF: {corner} nets differ from the {args.reference} SPEF's, {len(missing)} "
                  f"missing and {len(extra)} more, {' '.join((missing + extra)[:3])} first")
            failed = True
            continue

        # Total first, then the worst net of each figure
        total = sum(figures[1] for figures in nets.values())
        if off(total, reference_total, ratio) > TOLERANCE:
            print(f"FAIL handoff SPEF: {corner} capacitance {total / reference_total:.5f} times the "
                  f"{args.reference}, not {ratio:g} ({total:.4f} pF against {reference_total:.4f} pF)")
            failed = True
            continue
        worst = 0.0
        for index, label, expected in ((0, "total", ratio), (1, "capacitance", ratio), (2, "resistance", 1.0)):
            distance, name = max((off(nets[name][index], figures[index], expected), name)
                                 for name, figures in reference.items())
            worst = max(worst, distance)
            if distance > TOLERANCE:
                value, base = nets[name][index], reference[name][index]
                times = f"{value / base:.5f} times" if base else f"{value:g} against 0 at"
                print(f"FAIL handoff SPEF: {corner} net {name} {label} {times} the {args.reference}, "
                      f"not {expected:g}")
                failed = True
                break
        else:
            print(f"note: {corner} {path}, {len(nets)} nets, {total:.4f} pF, {total / reference_total:.5f} "
                  f"times the {args.reference}, each net within {worst:.1e} of that")
    if failed:
        sys.exit(1)
    factors = ", ".join(f"{corner} {factor / reference_factor:g}" for corner, (factor, path) in corners.items())
    print(f"PASS handoff SPEF: {factors} times the {args.reference} capacitance on each of {len(reference)} nets, "
          f"with the same resistance")


if __name__ == "__main__":
    main()
