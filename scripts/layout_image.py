"""Picture of a placed or routed level for runs/: its DEF drawn with the kit's LEF in KLayout.

Usage: python3 scripts/layout_image.py [--width PIXELS] DEF PNG LEF [LEF ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
width = None
if arguments[:1] == ["--width"] and len(arguments) > 1:
    width = int(arguments[1])
    arguments = arguments[2:]
if len(arguments) < 3:
    sys.exit("usage: layout_image.py [--width PIXELS] DEF PNG LEF [LEF ...]")
def_path, png_path, lefs = arguments[0], arguments[1], arguments[2:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")

# cell outlines and the upper metals only, so that rails don't hide the cells
shown = ("OUTLINE", "M4", "M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name.startswith(shown) or properties.name.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
if width is None:
    scale = 900.0 / max(box.width(), box.height())
    width = max(200, int(box.width() * scale))
    height = max(200, int(box.height() * scale))
else:
    height = max(1, int(box.height() * width / box.width()))
view.save_image(png_path, width, height)
print(f"wrote {png_path}")
