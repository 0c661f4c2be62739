"""Writes the files that a case holds, each after a line '=== PATH', into a folder."""

import pathlib
import sys


def main():
    case, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    target = None
    written = 0
    for line in case.read_text().splitlines(keepends=True):
        if line.startswith("=== "):
            target = folder / line[4:].strip()
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("")
            written += 1
        elif target is not None:
            with target.open("a") as out:
                out.write(line)
    if not written:
        sys.exit(f"unpack_case: {case} holds no file")


if __name__ == "__main__":
    main()
