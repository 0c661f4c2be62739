"""Copies a file with the fault that a tests/cases file describes."""

import pathlib
import re
import sys


def read_case(path):
    case = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or ":" not in line:
            continue
        key, value = line.split(":", 1)
        case[key.strip()] = value.strip()
    # A case may take another file of the input's folder whole, in place of
    # the input, and then needs no pattern.
    missing = ({"expect"} if "from" in case else {"find", "replace", "expect"}) - set(case)
    if missing:
        sys.exit(f"{path}: no {', '.join(sorted(missing))}")
    return case


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spoil.py CASE INPUT OUTPUT")
    case_path, source, target = (pathlib.Path(argument) for argument in sys.argv[1:])
    case = read_case(case_path)
    if "from" in case:
        source = source.parent / case["from"]
    text = source.read_text()
    if "find" in case:
        spoiled, count = re.subn(case["find"], case["replace"], text, count=int(case.get("count", "0")),
                                 flags=re.M | re.S)
        if count == 0:
            sys.exit(f"{case_path}: its pattern matches nothing in {source}")
        done = f"{count} change{'s' if count > 1 else ''}"
    else:
        spoiled = text
        done = f"{source} copied"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(spoiled)
    print(f"{case_path.name}: {done} in {target}")


if __name__ == "__main__":
    main()
