"""Reads the exported settings of a flow configuration and of the files it
includes, in the order make reads them."""

import argparse
import os
import pathlib
import re
import sys

OWN_FOLDER = "$(dir $(lastword $(MAKEFILE_LIST)))"


class SettingError(Exception):
    pass


def logical_lines(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise SettingError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def included_files(line, path):
    """The files that an include line names, those of an optional include
    only where they exist."""
    match = re.match(r"\s*(-?include|sinclude)\s+(.+?)\s*$", line)
    if not match:
        return None
    names = match.group(2).replace(OWN_FOLDER, str(pathlib.Path(path).parent) + "/")
    if "$" in names:
        raise SettingError(f"{path}: cannot resolve the include of {match.group(2)}")
    files = [pathlib.Path(name) for name in names.split()]
    if match.group(1) != "include":
        files = [file for file in files if file.exists()]
    return files


def configuration_files(path, depth=0):
    """The configuration and every file it includes, in the order make reads them."""
    if depth > 8:
        raise SettingError(f"{path}: includes nest too deep")
    files = [pathlib.Path(path)]
    for line in logical_lines(path):
        for name in included_files(line, path) or []:
            files += configuration_files(name, depth + 1)
    return files


def read_settings(path, settings=None, depth=0):
    """Exported settings, where a later assignment overrides an earlier one
    and ?= sets only what is still unset."""
    if depth > 8:
        raise SettingError(f"{path}: includes nest too deep")
    settings = {} if settings is None else settings
    for line in logical_lines(path):
        included = included_files(line, path)
        if included is not None:
            for name in included:
                read_settings(name, settings, depth + 1)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*([?:]?)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) == "?" and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def numbers(settings, name, count, source):
    """A setting of exactly count numbers."""
    if name not in settings:
        raise SettingError(f"{name} is not set in {source}")
    words = settings[name].split()
    try:
        values = [float(word) for word in words]
    except ValueError:
        values = []
    if len(values) != count or len(words) != count:
        wanted = "one number" if count == 1 else f"{count} numbers"
        raise SettingError(f"{name} = '{settings[name]}' in {source}, {wanted} wanted")
    return values


def band(settings, name, source):
    """A percent band, its lower bound first."""
    low, high = numbers(settings, name, 2, source)
    if not 0.0 <= low <= high <= 100.0:
        raise SettingError(f"{name} = '{settings[name]}' in {source} is not a band of percent")
    return low, high


def copy_spoiled(path, folder, find, replace, count=0):
    """Copies the configuration with its included files into a folder, each
    file changed by the substitution, and gives the copy's path and the
    number of changes."""
    root = pathlib.Path(path).resolve().parent
    changes = 0
    for source in configuration_files(path):
        relative = pathlib.Path(os.path.relpath(source.resolve(), root))
        if relative.parts[0] == "..":
            raise SettingError(f"{source} lies outside the folder of {path}")
        text = source.read_text()
        if not count or changes < count:
            text, made = re.subn(find, replace, text, count=count - changes if count else 0, flags=re.M | re.S)
            changes += made
        target = pathlib.Path(folder) / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    return pathlib.Path(folder) / pathlib.Path(path).name, changes


def read_case(path):
    case = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or ":" not in line:
            continue
        key, value = line.split(":", 1)
        case[key.strip()] = value.strip()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    value = commands.add_parser("value", help="print one setting")
    value.add_argument("config")
    value.add_argument("name")
    value.add_argument("--band", action="store_true", help="the setting must be a percent band")
    spoil = commands.add_parser("spoil", help="copy the configuration as a tests/cases file spoils it")
    spoil.add_argument("case")
    spoil.add_argument("config")
    spoil.add_argument("folder")
    args = parser.parse_args()

    try:
        if args.command == "value":
            settings = read_settings(args.config)
            if args.band:
                print(" ".join(f"{bound:g}" for bound in band(settings, args.name, args.config)))
            elif args.name in settings:
                print(settings[args.name])
            else:
                raise SettingError(f"{args.name} is not set in {args.config}")
        else:
            case = read_case(args.case)
            if not {"find", "replace"} <= set(case):
                raise SettingError(f"{args.case}: no find or replace")
            copy, changes = copy_spoiled(args.config, args.folder, case["find"], case["replace"],
                                         int(case.get("count", 0)))
            if not changes:
                raise SettingError(f"{args.case}: its pattern matches nothing in {args.config} or its includes")
            print(f"{pathlib.Path(args.case).name}: {changes} change{'s' if changes > 1 else ''} in {copy} "
                  f"and the files it includes")
    except SettingError as error:
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
