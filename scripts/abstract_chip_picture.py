"""PNG of the routed test die: block outline and pins, wires by layer."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--height", type=int, default=800)
parser.add_argument("--window", help="x1,y1,x2,y2 in um to zoom to")
args = parser.parse_args()

# The abstract closes Metal1 to TopMetal1 over the whole block, so its
# obstructions are left out and the block shows as its outline and pins.
# Its FOREIGN line would otherwise make the reader look for a layout of the
# block and draw an empty cell.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Wires by layer, pins in grey
colors = {
    "Metal2": 0x2060ff,
    "Metal3": 0x20a040,
    "Metal4": 0xe08000,
    "Metal5": 0xa030c0,
    "TopMetal1": 0x00b0b0,
    "TopMetal2": 0xe02020,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source_name
    if name in colors:
        properties.fill_color = properties.frame_color = colors[name]
        properties.dither_pattern = 0
    elif name.endswith(".PIN"):
        properties.fill_color = properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 0
    elif name == "OUTLINE":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

if args.window:
    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(args.out, args.width, args.height)
if not os.path.exists(args.out):
    raise SystemExit(f"abstract_chip_picture: no image written to {args.out}")
