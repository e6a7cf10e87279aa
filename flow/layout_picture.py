# -----------------------------------------------------------------------------
# layout_picture.py
# Render the block's DEF to the README picture
# -----------------------------------------------------------------------------
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lef_names = ["asap7_tech_1x_201209.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef",
             "fakeram7_256x32.lef",
             "fakeram7_256x34.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/" + name for name in lef_names]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)

# layers
# The DEF reader numbers layers by the LEF, which the kit's layer properties
# do not follow, so the signal layers M3 to M7 get colours of their own.
# M1, M2, the supply layers M8 and M9, cuts and fill are left out to keep
# the picture readable.
view.clear_layers()
layers = [("31/0", 0x808080, 1),
          ("18/3", 0x404040, 2),
          ("16/0", 0x30c030, 1),
          ("18/0", 0xe0e030, 1),
          ("20/0", 0xff8030, 1),
          ("22/0", 0xff30ff, 1),
          ("24/0", 0x30e0e0, 1)]
for source, colour, dither in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 650)
