import os

import klayout.db as db
import klayout.lay as lay

# LEF AND DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.map_file = os.environ["IMAGE_MAP"]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

# PICTURE
# The rails, straps and cell interiors are hidden, so that the macros, the placed cells and the pins show.
shown = tuple(os.environ.get("IMAGE_SHOWN", "Metal2 Metal3 Metal4 Metal5 prBoundary").split())
view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.load_layer_props(os.environ["IMAGE_LAYERS"])
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.name.split(".")[0].split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# MARKED CELLS
# Each line of the marks file is a kind and a box in microns. Added cells are drawn red and resized
# ones blue, on layers of their own above the layout.
if os.environ.get("IMAGE_MARKS"):
    cellview = view.cellview(0)
    colors = {"added": 0xE0201B, "resized": 0x1B4FE0}
    layers = {}
    for number, kind in enumerate(colors):
        layers[kind] = cellview.layout().layer(db.LayerInfo(1000 + number, 0, kind))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{1000 + number}/0@1"
        properties.name = kind
        properties.fill_color = colors[kind]
        properties.frame_color = colors[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    with open(os.environ["IMAGE_MARKS"]) as marks:
        for line in marks:
            kind, x0, y0, x1, y1 = line.split()
            cellview.cell.shapes(layers[kind]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image_with_options(os.environ["IMAGE_PNG"], 1600, 1250, 0, 0, 0, db.DBox(), False)
