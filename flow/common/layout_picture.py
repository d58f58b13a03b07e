# ============================================================================
# layout_picture.py
# Routed layout picture from a GDS
# ============================================================================

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1200, 1200)
