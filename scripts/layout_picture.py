# Picture of a placed or routed DEF for runs/: cells and macros, with metal and vias hidden but for
# the layers in SHOW_LAYERS
# Usage: DEF=X.def PNG=X.png WIDTH=300 HEIGHT=590 [EXTRA_LEF=tile.lef] [SHOW_LAYERS="M5 M6"] klayout -zz -r scripts/layout_picture.py
import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x64.lef",
]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [lef_dir + name for name in lefs] + os.environ.get("EXTRA_LEF", "").split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# wiring layers off
shown = os.environ.get("SHOW_LAYERS", "").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("/")[0].split(".")[0].split(" ")[0]
    if properties.source.startswith(("M", "V")) and not any(properties.source.startswith(layer_name) for layer_name in shown):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "300")), int(os.environ.get("HEIGHT", "590")))
