"""Holds a layout and its hand-off views byte for byte to an earlier release's."""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        data = undated(data, path)
    return hashlib.sha256(data).hexdigest()


def undated(data, path):
    # A GDS stream stamps each library and structure with the time it was
    # written, so the 24 bytes of dates in BGNLIB and BGNSTR are left out.
    records = bytearray(data)
    place = 0
    while place + 4 <= len(records):
        length = int.from_bytes(records[place:place + 2], "big")
        kind = records[place + 2]
        if length < 4 or place + length > len(records):
            raise ValueError(f"{path}: record at byte {place} runs past the end")
        if kind in (0x01, 0x05) and length == 28:
            records[place + 4:place + 28] = bytes(24)
        if kind == 0x04:
            return bytes(records[:place + length])
        place += length
    raise ValueError(f"{path}: no ENDLIB record")


def manifest(path):
    # Lines of sha256sum: digest, two spaces, file name
    views = {}
    for line in path.read_text().splitlines():
        parts = line.split("  ", 1)
        if len(parts) == 2 and len(parts[0]) == 64 and all(c in "0123456789abcdef" for c in parts[0]):
            views[parts[1]] = parts[0]
    if not views:
        raise ValueError(f"{path} lists no view")
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("OURS", "THEIRS"))
    parser.add_argument("--manifest", nargs=2, metavar=("OURS", "THEIRS"))
    parser.add_argument("--list-views", action="store_true",
                        help="print each hand-off view as same or differing, and fail only on a missing one")
    arguments = parser.parse_args()
    label = f"release {arguments.release}"

    pairs = [(pathlib.Path(ours), pathlib.Path(theirs)) for ours, theirs in arguments.file]
    missing = [str(path) for pair in pairs for path in pair if not path.is_file()]
    if arguments.manifest:
        missing += [path for path in arguments.manifest if not pathlib.Path(path).is_file()]
    if missing or not (pairs or arguments.list_views and arguments.manifest):
        print(f"FAIL {label}: missing {', '.join(missing) or 'files to compare'}")
        sys.exit(1)

    differ = []
    for ours, theirs in pairs:
        try:
            mine, earlier = digest(ours), digest(theirs)
        except ValueError as error:
            print(f"FAIL {label}: {error}")
            sys.exit(1)
        print(f"{ours.name}: {mine[:16]} here, {earlier[:16]} in {label}")
        if mine != earlier:
            differ.append(ours.name)

    views = 0
    if arguments.manifest:
        try:
            mine, earlier = (manifest(pathlib.Path(path)) for path in arguments.manifest)
        except ValueError as error:
            print(f"FAIL {label}: {error}")
            sys.exit(1)
        differ += sorted(set(mine) ^ set(earlier))
        folders = [pathlib.Path(path).parent for path in arguments.manifest]
        for name in sorted(set(mine) & set(earlier)):
            try:
                same = digest(folders[0] / name) == digest(folders[1] / name)
            except (OSError, ValueError) as error:
                print(f"FAIL {label}: {error}")
                sys.exit(1)
            if not same:
                differ.append(name)
            if arguments.list_views:
                print(f"{name}: {'same as' if same else 'differs from'} {label}")
        views = len(earlier)
        if arguments.list_views:
            only = sorted(set(mine) ^ set(earlier))
            if only:
                print(f"FAIL {label}: views in one hand-off only: {', '.join(only)}")
                sys.exit(1)
            print(f"{label}: {views - len(differ)} of {views} hand-off views the same")
            return

    if differ:
        print(f"FAIL {label}: {', '.join(differ)} differ{'s' if len(differ) == 1 else ''}")
        sys.exit(1)
    print(f"PASS {label}: {len(pairs)} layout files and {views} hand-off views byte for byte, "
          "GDS without its dates")


if __name__ == "__main__":
    main()
