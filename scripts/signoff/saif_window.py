"""Activity of one window from two SAIF files of one run that end at its edges."""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_window.py SCOPE START.saif END.saif WINDOW.saif")
    scope, start_path, end_path, window_path = sys.argv[1:]
    scope_path = scope.split("/")
    stack = []
    duration = None
    nets = 0
    lines = []

    def kept():
        names = [name for kind, name in stack if kind == "INSTANCE"]
        return names[:len(scope_path)] == scope_path[:len(names)]

    with open(start_path) as start, open(end_path) as end:
        for number, (early, late) in enumerate(zip(start, end), 1):
            late_duration = DURATION.match(late)
            if late_duration:
                early_duration = DURATION.match(early)
                if not early_duration:
                    sys.exit(f"saif_window: line {number} differs between the two files")
                duration = int(late_duration.group(1)) - int(early_duration.group(1))
                if duration <= 0:
                    sys.exit(f"saif_window: the window is {duration} long")
                lines.append(f"(DURATION {duration})\n")
                continue

            instance = INSTANCE.match(late)
            if instance:
                if early != late:
                    sys.exit(f"saif_window: line {number} names another instance in the two files")
                stack.append(("INSTANCE", instance.group(1)))
                if kept():
                    lines.append(late.replace(instance.group(1), escape(instance.group(1))))
                continue
            if late.strip() == "(NET":
                stack.append(("NET", ""))
                if kept():
                    lines.append(late)
                continue
            if late.strip() == ")":
                if not stack:
                    lines.append(late)
                    continue
                if kept():
                    lines.append(late)
                stack.pop()
                continue

            net = NET.match(late)
            if net:
                early_net = NET.match(early)
                if not early_net or early_net.group(2) != net.group(2):
                    sys.exit(f"saif_window: line {number} names another net in the two files")
                if kept():
                    values = [int(after) - int(before) for after, before in zip(net.groups()[2:], early_net.groups()[2:])]
                    if min(values) < 0:
                        sys.exit(f"saif_window: line {number} goes back in time")
                    lines.append("{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                        net.group(1), escape(net.group(2)), *values))
                    nets += 1
                continue

            if early != late:
                sys.exit(f"saif_window: line {number} differs between the two files")
            lines.append(late)

    if duration is None or nets == 0:
        sys.exit(f"saif_window: no duration, or no nets under {scope}")
    with open(window_path, "w") as window:
        window.writelines(lines)
    print(f"{window_path}: {nets} nets over {duration} time units")


if __name__ == "__main__":
    main()
