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
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "prBoundary")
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
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image_with_options(os.environ["IMAGE_PNG"], 1600, 1250, 0, 0, 0, db.DBox(), False)
