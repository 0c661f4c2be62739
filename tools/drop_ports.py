"""Copy a flat netlist with some output ports of its top turned into wires."""

import re
import sys


def main():
    top = sys.argv[1]
    ports = set(sys.argv[2:])
    text = sys.stdin.read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit("drop_ports: no module %s" % top)
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header = body[:header_end]
    names = header[header.index("(") + 1:header.rindex(")")]
    kept = [name.strip() for name in names.split(",") if name.strip() not in ports]
    header = header[:header.index("(") + 1] + ", ".join(kept) + ");"

    found = set()

    def declare(match):
        name = match.group(3)
        if name in ports:
            found.add(name)
            return "%swire %s%s;" % (match.group(1), match.group(2), name)
        return match.group(0)

    rest = re.sub(r"(^\s*)output\s+(\[[^\]]*\]\s*)?(\w+)\s*;", declare, body[header_end:], flags=re.M)
    missing = ports - found
    if missing:
        sys.exit("drop_ports: no output %s in %s" % (", ".join(sorted(missing)), top))
    sys.stdout.write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
