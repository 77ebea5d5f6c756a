import os
import re

import klayout.db as db
import klayout.lay as lay

lef_folder = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_files = [lef_folder + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lef_files += [lef_folder + "fakeregfile_%s.lef" % size for size in ("128x64", "64x64", "32x46")]

# macro sizes from the LEF views
sizes = {}
for path in lef_files:
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# cell classes, drawn in this order
classes = [
    ("macro", re.compile(r"fakeregfile_"), 0x8c6d3f),
    ("tap", re.compile(r"TAPCELL"), 0x404040),
    ("flop", re.compile(r"SDFH|DFF|DLL"), 0x3f7fbf),
    ("clock", re.compile(r"ICG|BUFx1[0-9]|BUFx24|CKINV"), 0xe0c020),
    ("buffer", re.compile(r"^BUF|^INV"), 0x60b060),
    ("logic", re.compile(r"."), 0xa0a0a0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bonito_bpu")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(classes)}
outline_layer = layout.layer(100, 0)

text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
x1, y1, x2, y2 = (int(value) * 1000 // units for value in die.groups())
top.shapes(outline_layer).insert(db.Box(x1, y1, x2, y2))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    master, x, y, orient = found.groups()
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(x) * 1000 // units
    y = int(y) * 1000 // units
    for name, rule, _ in classes:
        if rule.search(base):
            top.shapes(layers[name]).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, _, colour in classes:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (layers[name] + 1)
    properties.source_layer_index = layers[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer_index = outline_layer
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 960, 620)
