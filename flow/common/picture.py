# ============================================================================
# picture.py
# Placement picture from a DEF, cells colored by kind
# ============================================================================

import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
flavors = os.environ["ASAP7_USE_VT"].split()
macros = os.environ["MACRO_MASTERS"].split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor.replace("VT", "") for flavor in flavors]
    + [platform + "/lef/%s.lef" % macro for macro in macros])
options.lefdef_config.read_lef_with_def = False
# cell outlines come from the LEF macros, which otherwise stay empty
options.lefdef_config.macro_resolution_mode = 1

source = pya.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

kinds = [
    ("macro",      None,           0x404040),
    ("scan flop",  r"^SDFH",       0x3070e0),
    ("clock gate", r"^ICG",        0xff3030),
    ("buffer",     r"^(BUF|INV)",  0x30c060),
    ("tap",        r"^TAPCELL",    0x707070),
    ("logic",      r".",           0xe0b030),
]

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(kinds)}
outline = picture.layer(len(kinds), 0)
canvas.shapes(outline).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name in macros:
        kind = "macro"
    else:
        kind = next(label for label, pattern, _ in kinds[1:] if re.search(pattern, name))
    canvas.shapes(layers[kind]).insert(instance.bbox())

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()

colors = {number: 0xff000000 | color for number, (_, _, color) in enumerate(kinds)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    number = properties.source_layer
    if number in colors:
        properties.fill_color = colors[number]
        properties.frame_color = colors[number]
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0xff000000
        properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1000, 1000)
