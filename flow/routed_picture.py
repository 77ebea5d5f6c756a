import os
import re

import klayout.db as db
import klayout.lay as lay

lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef + "asap7_tech_1x_201209.lef"] \
    + [lef + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + [lef + "fakeregfile_%s.lef" % size for size in ("128x64", "64x64", "32x46")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_inst_names = True

# the macro LEF names a FOREIGN cell, and without a GDS for it the reader
# would leave the macros as empty ghost cells
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
layer_names = {layout.get_info(index).name: index for index in layout.layer_indexes()}

# clock nets, and the trunk built with non-default rules. the leaf nets are
# drawn with the signal wires, since they cover most of the core
clock_nets = set()
trunk_nets = set()
in_nets = False
for line in open(os.environ["DEF"]):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        if "USE CLOCK" in line:
            clock_nets.add(net)
        if "NONDEFAULTRULE" in line:
            trunk_nets.add(net)

# nets of an ECO, drawn over the rest
changed_nets = set()
if os.environ.get("CHANGED_NETS"):
    changed_nets = set(open(os.environ["CHANGED_NETS"]).read().split())

# sort the wires. pins and the trunk are widened to a few pixels, because
# they are narrower than the 0.23 um pixel of the picture
groups = ["signal", "macro", "VSS", "VDD", "trunk", "changed", "spare", "pin", "die"]
layers = {name: layout.layer(200 + index, 0) for index, name in enumerate(groups)}
for name, index in layer_names.items():
    metal = re.fullmatch(r"M(\d)(\.PIN)?", name)
    if not metal:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in ("VDD", "VSS"):
            if int(metal.group(1)) >= 5 and not metal.group(2):
                top.shapes(layers[net]).insert(shape.polygon)
        elif metal.group(2):
            group = "trunk" if net in clock_nets else "pin"
            top.shapes(layers[group]).insert(shape.bbox().enlarged(500))
        elif net in changed_nets:
            top.shapes(layers["changed"]).insert(shape.polygon.sized(250))
        elif net in trunk_nets:
            top.shapes(layers["trunk"]).insert(shape.polygon.sized(350))
        elif net:
            top.shapes(layers["signal"]).insert(shape.polygon)

# spare cells, widened so that each cluster shows
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile_"):
        top.shapes(layers["macro"]).insert(instance.bbox())
    elif any(str(name).startswith("spare_") for name in instance.properties().values()):
        top.shapes(layers["spare"]).insert(instance.bbox().enlarged(600))
die = top.bbox_per_layer(layer_names["OUTLINE"])
top.shapes(layers["die"]).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {
    "signal": 0xc9ced6,
    "macro": 0x8c6d3f,
    "VSS": 0x7f9fe0,
    "VDD": 0xe88484,
    "trunk": 0x00a000,
    "changed": 0xff6a00,
    "spare": 0xc000c0,
    "pin": 0x000000,
    "die": 0x000000,
}
for name in groups:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layers[name]).layer
    properties.fill_color = colours[name]
    properties.frame_color = 0x4a3418 if name == "macro" else colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.enlarged(1000)) * layout.dbu)
if die.width() >= die.height():
    view.save_image(os.environ["PICTURE"], 800, 500)
else:
    view.save_image(os.environ["PICTURE"], 560, 880)
