"""Runs the floorplan check on the placed design, which must pass, and on
copies spoiled as each tests/cases/floorplan_*.case says, which must fail.
A case that names a flow configuration runs only on the layout of that
configuration."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

from flow_settings import SettingError, copy_spoiled


def read_case(path):
    case = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or ":" not in line:
            continue
        key, value = line.split(":", 1)
        case[key.strip()] = value.strip()
    missing = {"file", "find", "replace", "expect"} - set(case)
    if missing:
        raise SystemExit(f"{path}: no {', '.join(sorted(missing))}")
    return case


def same_file(first, second):
    return pathlib.Path(first).resolve() == pathlib.Path(second).resolve()


def run(def_file, config, lefs, netlist):
    command = [sys.executable, str(pathlib.Path(__file__).with_name("check_floorplan.py")),
               "--def", str(def_file), "--config", str(config)]
    for lef in lefs:
        command += ["--lef", lef]
    if netlist:
        command += ["--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--cases", default="tests/cases")
    args = parser.parse_args()

    passed = failed = 0
    status, output = run(args.def_file, args.config, args.lef, args.netlist)
    if status == 0:
        print("PASS clean design: the check passes")
        passed += 1
    else:
        print("FAIL clean design: the check fails, so the spoiled copies prove nothing")
        print(output)
        failed += 1

    cases = sorted(pathlib.Path(args.cases).glob("floorplan_*.case"))
    if not cases:
        print(f"FAIL cases: none in {args.cases}")
        failed += 1
    with tempfile.TemporaryDirectory() as folder:
        for path in cases:
            case = read_case(path)
            if "config" in case and not same_file(case["config"], args.config):
                print(f"note: {path.name} is for {case['config']}")
                continue
            def_file, config = args.def_file, args.config

            # A configuration is copied with the files it includes, so that a
            # setting is spoiled where it is made.
            if case["file"] == "config":
                try:
                    config, count = copy_spoiled(args.config, pathlib.Path(folder) / path.stem, case["find"],
                                                 case["replace"], int(case.get("count", 0)))
                except SettingError as error:
                    print(f"FAIL {path.name}: {error}")
                    failed += 1
                    continue
                source = f"{args.config} or its includes"
            elif case["file"] == "def":
                source = pathlib.Path(args.def_file)
                spoiled, count = re.subn(case["find"], case["replace"], source.read_text(),
                                         count=int(case.get("count", 0)), flags=re.M | re.S)
                def_file = pathlib.Path(folder) / f"{path.stem}{source.suffix}"
                def_file.write_text(spoiled)
            else:
                print(f"FAIL {path.name}: file {case['file']} is neither def nor config")
                failed += 1
                continue
            if count == 0:
                print(f"FAIL {path.name}: its pattern matches nothing in {source}")
                failed += 1
                continue
            status, output = run(def_file, config, args.lef, args.netlist)
            caught = status != 0 and any(line.startswith(case["expect"]) for line in output.splitlines())
            if caught:
                print(f"PASS {path.name}: the check fails with '{case['expect']}'")
                passed += 1
            else:
                print(f"FAIL {path.name}: the check did not fail with '{case['expect']}'")
                print(output)
                failed += 1

    print(f"floorplan-selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
