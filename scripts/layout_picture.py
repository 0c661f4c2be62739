"""Small PNG of a placed or routed DEF, without the supply straps."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--height", type=int, default=620)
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

view.zoom_fit()
view.save_image(args.out, args.width, args.height)
if not os.path.exists(args.out):
    raise SystemExit(f"layout_picture: no image written to {args.out}")
