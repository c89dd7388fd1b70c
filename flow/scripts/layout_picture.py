import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png = sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_pins = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# cell outlines only
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if "OUTLINE" in properties.source or "1000/0" in properties.source:
        properties.visible = True
        properties.frame_color = 0x204080
        properties.fill_color = 0x6080C0
        properties.dither_pattern = 1
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 1200, 900)
