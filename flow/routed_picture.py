import os
import klayout.db as db
import klayout.lay as lay

lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef + "asap7_tech_1x_201209.lef"] \
    + [lef + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + [lef + "fakeregfile_%s.lef" % size for size in ("128x64", "64x64", "32x46")]
options.lefdef_config.read_lef_with_def = False

# M2 to M5, which carry most of the signal wire; the supply straps of M6
# and M7 would hide them
colours = {"M2": 0x2c5fa8, "M3": 0x2f9c9c, "M4": 0xc8922e, "M5": 0xb8403c}

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("grid-visible", "false")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in colours
    if properties.visible:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 840, 560)
