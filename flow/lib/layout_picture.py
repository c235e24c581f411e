# Picture of a placed block from its DEF: cells by their M1 shapes, the
# power straps on M5 and M6, and the pins
# Usage: PICTURE_DEF=... PICTURE_LEFS="tech.lef cells.lef ..." PICTURE_FILE=out.png klayout -zz -r layout_picture.py

import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Layers shown
shown = os.environ.get("PICTURE_LAYERS", "M1 M4 M5 M6").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split("/")[0].split(".")[0]
    properties.visible = name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 1400, 1400)
