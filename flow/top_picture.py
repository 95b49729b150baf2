"""Picture of the placed strip for the run records: partitions, SRAMs, the top's cells, ties and taps.

Run in KLayout on the boxes that flow/lib/top_report.tcl writes:
klayout -b -r flow/top_picture.py -rd boxes=build/dfa_top/3_place.boxes -rd out=runs/layout_dfa_top.png
"""

import pya

# Layer, fill and frame of each kind of instance, drawn in this order
KINDS = [
    ("partition", 1, 0xdde7f2, 0x1f4e79),
    ("sram", 2, 0xf4b183, 0xc55a11),
    ("tap", 3, 0xd0d0d0, 0xd0d0d0),
    ("cell", 4, 0x2e75b6, 0x2e75b6),
    ("tie", 5, 0xc00000, 0xc00000),
]


def kind(master):
    if master in ("dfa_front", "dfa_walker"):
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("TIE"):
        return "tie"
    return "cell"


layout = pya.Layout()
layout.dbu = 0.001
strip = layout.create_cell("strip")
layers = {name: layout.layer(number, 0) for name, number, _, _ in KINDS}
outline = layout.layer(9, 0)
die = pya.Box()
for line in open(globals()["boxes"]):
    master, *corners = line.split()
    box = pya.Box(*(int(value) for value in corners))
    strip.shapes(layers[kind(master)]).insert(box)
    die += box
strip.shapes(outline).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, number, fill, frame in [("die", 9, 0xffffff, 0x000000)] + KINDS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if name != "die" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["out"], 1600, 300)
