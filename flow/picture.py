import os
import klayout.db as db
import klayout.lay as lay

lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef + "asap7_tech_1x_201209.lef"] \
    + [lef + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + [lef + "fakeregfile_%s.lef" % size for size in ("128x64", "64x64", "32x46")]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
shown = {"OUTLINE": 0x70a0e0, "PLACEMENT_BLK": 0x604010, "M7": 0x30a030, "M4.PIN": 0xffffff, "M5.PIN": 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = False
    for key, colour in shown.items():
        if properties.source.startswith(key + " "):
            properties.visible = True
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if key in ("OUTLINE", "M7") else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 900, 600)
