# Caracara-CSR layout picture
#
# Run as: klayout -zz -rd input=LAYOUT -rd output=PICTURE.png [-rd tech=FILE.lyt]
#   [-rd layers=FILE.lyp] [-rd width=PIXELS] [-rd hide=126/0,134/0] -r flow/layout_image.py
# A DEF needs the technology file that names its LEFs.

import pya

size = int(globals().get("width", 1200))

options = pya.LoadLayoutOptions()
if "tech" in globals():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

view = pya.LayoutView()
view.load_layout(input, options, True)
if "layers" in globals():
    view.load_layer_props(layers)
else:
    view.add_missing_layers()

# Hide the layers asked for, such as the top metal straps over the cells
hidden = set(globals().get("hide", "").split(",")) - {""}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if f"{node.source_layer}/{node.source_datatype}" in hidden:
        node.visible = False
    layer.next()

# Show the layout down to the cells' own shapes, without cell frames
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

view.save_image(output, size, size)
print(f"Wrote {output}")
