"""Small PNG of a placed or routed DEF, without the supply straps."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--height", type=int, default=620)
parser.add_argument("--mark", action="append", default=[],
                    help="PREFIX:COLOR, e.g. spare_:#ff0000; cells named PREFIX* drawn over the layout")
parser.add_argument("--mark-listed", action="append", default=[],
                    help="FILE:COLOR; cells named first on the lines of FILE drawn over the layout")
parser.add_argument("--congestion", action="append", default=[],
                    help="REPORT:COLOR; gcells of a global route's congestion report drawn over the layout")
parser.add_argument("--window", help="x1,y1,x2,y2 in um to zoom to")
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()

# Hide the grid
# The rails and straps cover the whole core and hide the cells.
hidden = {"Metal1", "Metal5", "TopMetal1", "TopVia1", "Via4"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source_name in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# Marked cells, as squares large enough to show at this scale
layout = view.cellview(0).layout()
top = view.cellview(0).cell
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
marks = [(re.escape(mark.split(":")[0]) + r"\S*", mark.split(":")[1]) for mark in args.mark]
for listed in args.mark_listed:
    path, color = listed.rsplit(":", 1)
    names = [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]
    marks.append(("(?:" + "|".join(re.escape(name) for name in names) + ")", color))
for number, (name_pattern, color) in enumerate(marks):
    marker = layout.layer(1000 + number, 0)
    half = int((1.5 if args.window else 6.0) / layout.dbu)
    pattern = re.compile(r"^\s*-\s+" + name_pattern + r"\s+\S+(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)", re.M)
    for x, y in pattern.findall(text):
        x = int(int(x) / units / layout.dbu)
        y = int(int(y) / units / layout.dbu)
        top.shapes(marker).insert(db.Box(x - half, y - half, x + half, y + half))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0@1"
    properties.fill_color = int(color.lstrip("#"), 16)
    properties.frame_color = int(color.lstrip("#"), 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Congested gcells, from the bounding boxes of the router's report
for number, entry in enumerate(args.congestion):
    path, color = entry.rsplit(":", 1)
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read())
    marker = layout.layer(2000 + number, 0)
    for box in boxes:
        x1, y1, x2, y2 = (int(float(value) / layout.dbu) for value in box)
        top.shapes(marker).insert(db.Box(x1, y1, x2, y2))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{2000 + number}/0@1"
    properties.fill_color = int(color.lstrip("#"), 16)
    properties.frame_color = int(color.lstrip("#"), 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

if args.window:
    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(args.out, args.width, args.height)
if not os.path.exists(args.out):
    raise SystemExit(f"layout_picture: no image written to {args.out}")
