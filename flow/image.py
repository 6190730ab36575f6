# Mokpo-XIC layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the cell sizes from the abstracts
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
            os.path.join(srams, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# Read the die and the placed components
print(f"reading {def_file}")
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x1, y1, x2, y2 = (float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)

# Draw each component as its outline, coloured by kind
picture = db.Layout()
picture.dbu = 0.001
frame = picture.create_cell("xic")
kinds = ["die", "sram", "flop", "buffer", "logic"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
frame.shapes(layers["die"]).insert(db.DBox(x1, y1, x2, y2))
for master, x, y, orientation in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "sram"
    elif re.match(r"sg13g2_s?df", master):
        kind = "flop"
    elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
        kind = "buffer"
    else:
        kind = "logic"
    left = float(x) / units
    bottom = float(y) / units
    frame.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
colours = {"die": 0x000000, "sram": 0x5a6e8c, "flop": 0xd0402a, "buffer": 0xe8a33d, "logic": 0x3f8f5a}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    kind = kinds[properties.source_layer - 1]
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()

width = 1600
height = round(width * (y2 - y1) / (x2 - x1))
view.save_image(image_file, width, height)
print(f"writing {image_file}, {width} by {height} pixels")
