"""Picture of the routed strip from its GDS, partitions' layouts included.

klayout -b -r flow/strip_picture.py -rd gds=build/dfa_top/final.gds -rd out=runs/layout_strip.png
"""

import pya

# The signal layers M3 and M4 (ASAP7 GDS numbers), since the rails on M2
# and the straps on M5 to M7 would hide the routing
METALS = [
    (30, 0x2e75b6),
    (40, 0xc55a11),
]
WIDTH = 1600

view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
for number, colour in METALS:
    layer = layout.find_layer(number, 0)
    if layer is None:
        raise SystemExit(f"strip_picture: no layer {number}/0 in {gds}")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("show-ghost-cells", "false")
box = layout.top_cell().dbbox()
height = int(WIDTH * box.height() / box.width()) + 1
view.save_image_with_options(out, WIDTH, height, 0, 1, 0, box, False)
print(f"strip_picture: {out}, {WIDTH} by {height} pixels")
