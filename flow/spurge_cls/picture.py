# ============================================================================
# picture.py
# Placement picture of the top from a DEF
# ============================================================================

import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
flavors = os.environ["ASAP7_USE_VT"].split()
macros = os.environ["MACRO_MASTERS"].split()
slice_lef = os.environ["SLICE_VIEWS"].split()[0]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor.replace("VT", "") for flavor in flavors]
    + [platform + "/lef/%s.lef" % macro for macro in macros]
    + [slice_lef])
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

source = pya.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

kinds = [
    ("slice",      r"^cls_slice$",      0x505050),
    ("sram",       r"^fakeram",         0x202020),
    ("register",   r"^(DFF|SDF)",       0x3070e0),
    ("clock gate", r"^ICG",             0xff3030),
    ("buffer",     r"^(BUF|INV)",       0x30c060),
    ("tap",        r"^TAPCELL",         0xc0c0c0),
    ("logic",      r".",                0xe0b030),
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
    kind = next(label for label, pattern, _ in kinds if re.search(pattern, name))
    canvas.shapes(layers[kind]).insert(instance.bbox())

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# the view draws only a layout read from a file
sketch = os.path.splitext(os.environ["DEF"])[0] + "_picture.oas"
picture.write(sketch)
view.load_layout(sketch, True)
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
box = top.bbox()
width = 2000
view.save_image(os.environ["PICTURE"], width, int(width * box.height() / box.width()) + 40)
