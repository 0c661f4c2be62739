"""Lists the failing DRC rules of a sign-off run by layer and window, from its report and markers."""

import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYER_NAME = re.compile(r"\b(Activ|GatPoly|Metal\d|TopMetal\d|LBE)\b", re.I)
FIELD = re.compile(r"^(\w+)\s*:\s*(.*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def stop(message):
    print(f"density_rules: {message}")
    sys.exit(1)


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read {path}: {error}")
    descriptions = {category.findtext("name"): category.findtext("description") or ""
                    for category in root.iter("category") if category.find("name") is not None}
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        fields, polygon = {}, None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = text.split(":", 1)[1]
            elif text.startswith("text:"):
                match = FIELD.match(text[5:].strip().strip("'"))
                if match:
                    fields[match.group(1)] = match.group(2)
        window = fields.get("window_bbox_um") or fields.get("chip_bbox_um") or polygon
        if not rule or window is None:
            stop(f"{path}: a marker without rule or place")
        markers.append({"rule": rule, "description": descriptions.get(rule, ""), "window": window,
                         "ratio": fields.get("ratio_percent", "-"), "limit": fields.get("limit_percent", "-")})
    return markers


def window_text(window):
    numbers = [float(number) for number in NUMBER.findall(window)]
    if len(numbers) < 4:
        return window.strip()
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.1f}, {min(ys):.1f}) - ({max(xs):.1f}, {max(ys):.1f})"


def layer_of(marker):
    match = LAYER_NAME.search(marker["description"])
    return match.group(1) if match else marker["rule"].split(".")[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: density_rules.py SIGNOFF_OUT")
    folder = pathlib.Path(sys.argv[1])
    try:
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]
        items = drc["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the drc check from {folder / 'report.json'}: {error}")
    print(f"{report.get('name', folder.name)}: drc {drc.get('status', '?')}, verdict {report.get('verdict', '?')}")

    failing = [item["name"].split("/", 1)[1] for item in items
               if item.get("status") != "pass" and item.get("name", "").startswith("rule/")]
    others = [item for item in items if item.get("status") != "pass" and not item.get("name", "").startswith("rule/")]
    for item in others:
        print(f"  {item.get('status')} {item.get('name')}: {item.get('text', '')}")

    markers = []
    for path in sorted((folder / "drc").glob("*.lyrdb")):
        markers += read_markers(path)
    if not failing:
        print("  no rule fails")
        return

    print(f"  {'rule':<10} {'layer':<10} {'window (um)':<38} {'density %':>10}  limit %")
    for rule in failing:
        found = [marker for marker in markers if marker["rule"] == rule]
        if not found:
            stop(f"no marker of failing rule {rule} in {folder / 'drc'}")
        for marker in found:
            print(f"  {rule:<10} {layer_of(marker):<10} {window_text(marker['window']):<38} "
                  f"{marker['ratio']:>10}  {marker['limit']}")


if __name__ == "__main__":
    main()
