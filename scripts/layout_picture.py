# Placement picture from a DEF, for klayout -zz -r: macros, flops, logic and clock gates in colour
import os
import re

import pya

# Cell sizes from the LEFs, in um
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeregfile_128x64.lef"):
    text = open(os.path.join(lef, name)).read()
    for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[master] = (float(width), float(height))


def kind(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith("SDFH"):
        return "flops"
    if master.startswith("ICG"):
        return "gates"
    if master.startswith("TAPCELL"):
        return None
    return "logic"


# Placed components from the DEF, one box each on its kind's layer
kinds = [("logic", 0x3070b0), ("flops", 0x40c040), ("macros", 0xa0a0a0), ("gates", 0xff3030)]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = {name: picture.layer(index + 1, 0, name) for index, (name, _) in enumerate(kinds)}
definition = open(os.environ["DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)[1])
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
for master, x, y, orientation in re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    name = kind(master)
    if name is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if name == "gates":
        box = box.enlarged(1.5, 1.5)
    canvas.shapes(layers[name]).insert(box)

# The view draws only what it loads from a file.
sketch = os.environ["PNG"] + ".oas"
picture.write(sketch)
view = pya.LayoutView()
view.load_layout(sketch, False)
os.remove(sketch)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
colours = dict(kinds)
entries = view.begin_layers()
while not entries.at_end():
    node = entries.current().dup()
    node.fill_color = node.frame_color = colours[node.source_name]
    node.dither_pattern = 0
    entries.current().assign(node)
    entries.next()
view.zoom_box(pya.DBox(*die))
view.save_image(os.environ["PNG"], 1000, 1000)
