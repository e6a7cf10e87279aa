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
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 650)
