# Layout picture from a DEF, for klayout -zz -r: cell and macro outlines, pins and the top mesh
import os

import pya

lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Outlines and pins stand out; of the metal only M9 is shown, faintly.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source
    node.visible = "OUTLINE" in name or "PIN" in name or name.startswith("M9")
    if name.startswith("M9"):
        node.fill_color = node.frame_color = 0x4060a0
        node.dither_pattern = 3
    layers.current().assign(node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 1200)
