import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# The picture is redrawn from the placement: one box for each standard cell
# and each macro, the ports and the M9 supply straps, each on a layer of its own.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("rcc")
routed = globals().get("routed", "") == "1"
layers = {
    "core": (picture.layer(1, 0), 0xb0b0b0),
    "cells": (picture.layer(2, 0), 0x6f8fb8),
    "macros": (picture.layer(3, 0), 0x1f3f7a),
    "straps": (picture.layer(4, 0), 0xe5a000),
    "pins": (picture.layer(5, 0), 0xd62728),
}

# A routed block shows its signal wires instead of the cells, since fill
# covers every row.
wire_colors = {"M2": 0x9ecae1, "M3": 0x4292c6, "M4": 0x41ab5d, "M5": 0xfdae6b, "M6": 0xe6550d, "M7": 0x8c6bb1}
if routed:
    for number, (name, color) in enumerate(wire_colors.items()):
        layers[name] = (picture.layer(10 + number, 0), color)
canvas.shapes(layers["core"][0]).insert(top.bbox())
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    if cell.name.startswith("VIA"):
        continue
    kind = "macros" if cell.name.startswith("fakeregfile") else "cells"
    if routed and kind == "cells":
        continue
    canvas.shapes(layers[kind][0]).insert(instance.bbox())
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    if info.name in ("M9",):
        target = layers["straps"][0]
    elif routed and info.name in wire_colors and info.datatype == 0:
        target = layers[info.name][0]
    elif info.name in ("M4.PIN", "M5.PIN"):
        target = layers["pins"][0]
    else:
        continue
    for shape in top.shapes(info_index).each():
        canvas.shapes(target).insert(shape.bbox().enlarged(300, 300) if target == layers["pins"][0] else shape.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
order = ["core", "macros", *wire_colors, "pins", "straps"] if routed else ["core", "cells", "macros", "pins", "straps"]
for name in order:
    layer, color = layers[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5 if name == "straps" else 0
    properties.transparent = name == "straps"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 600, 1200)
