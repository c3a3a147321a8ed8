import os
import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
placed = pya.Layout()
placed.read(f"{results}/place.def", options)
top = placed.top_cell()

# a plain drawing: cells, macros, pins and the m9 straps
drawing = pya.Layout()
drawing.dbu = placed.dbu
sheet = drawing.create_cell("placed")
layers = {name: drawing.layer(number, 0, name) for number, name in enumerate(("die", "cells", "macros", "straps", "pins"))}
sheet.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    kind = "macros" if instance.cell.name.startswith("fake") else "cells"
    sheet.shapes(layers[kind]).insert(box)
for index in placed.layer_indexes():
    info = placed.get_info(index)
    name = info.name if info.name else ""
    if name == "M9":
        sheet.shapes(layers["straps"]).insert(top.shapes(index))
    elif name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            sheet.shapes(layers["pins"]).insert(shape.bbox().enlarged(600, 600))

view = pya.LayoutView()
view.show_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {"die": (0x000000, 1), "cells": (0x6080c0, 0), "macros": (0x404040, 0), "straps": (0xd0a000, 5), "pins": (0xc00000, 0)}
for name, (colour, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.transparent = name == "straps"
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(f"{results}/place.png", 1000, 640)
