# Mokpo-XIC GDS

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_names = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
top_name = "xic"
top_metal2 = 134

# Read the DEF with absolute LEF paths
# The technology file names its LEFs relative to the DEF's folder, so they
# are given here in full to keep every via.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(srams, "lef", name + ".lef") for name in sram_names]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
layout = db.Layout()
print(f"reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"error: {def_file} has no cell {top_name}")

# Replace the LEF abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
           [os.path.join(srams, "gds", name + ".gds") for name in sram_names]:
    print(f"merging {gds}")
    layout.read(gds)

# Keep only the design's tree
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
top = output.cell(top_name)
errors = 0

# Check that every cell has a layout
# The SRAM bit-cell kit holds a few empty marker cells, which are allowed.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
used = set(top.called_cells())
empty = [output.cell(index).name for index in used
         if output.cell(index).is_empty() and not allowed_empty.match(output.cell(index).name)]
print(f"cells used: {len(used)}, without a layout: {len(empty)}")
if empty:
    print("error: cells without a layout: " + " ".join(sorted(empty)[:20]))
    errors += 1

# Count the vias against the DEF
# In the DEF's routing, a via is the name that follows a point, other than
# a keyword such as the router's RECT patches.
text = open(def_file).read()
routing = " ".join(re.findall(r"\n(?:SPECIAL)?NETS \d+ ;(.*?)END (?:SPECIAL)?NETS", text, re.S))
def_vias = len(re.findall(r"\)\s+(?!(?:NEW|RECT|MASK|VIRTUAL)\b)[A-Za-z_][\w\[\]$.]*", routing))
gds_vias = 0
for instance in top.each_inst():
    if output.cell(instance.cell_index).name.startswith("VIA"):
        gds_vias += instance.size()
print(f"vias: {def_vias} in the DEF, {gds_vias} in the GDS")
if gds_vias == 0 or gds_vias < def_vias:
    print("error: the GDS lost vias of the DEF")
    errors += 1

# Check that TopMetal2 is empty
# The layer map has no TopMetal2, so a wire there would vanish from the GDS
# without notice. The DEF is searched for it too.
def_uses = len(re.findall(r"\bTopMetal2\b", " ".join(re.findall(r"\n(?:SPECIAL)?NETS \d+ ;(.*?)END (?:SPECIAL)?NETS", text, re.S)
                                                     + re.findall(r"\nPINS \d+ ;(.*?)END PINS", text, re.S))))
print(f"TopMetal2 in the DEF: {def_uses}")
if def_uses:
    print("error: the DEF routes or pins on TopMetal2")
    errors += 1
shapes = 0
for layer_index in output.layer_indexes():
    if output.get_info(layer_index).layer == top_metal2:
        found = top.begin_shapes_rec(layer_index)
        while not found.at_end():
            shapes += 1
            found.next()
print(f"shapes on TopMetal2: {shapes}")
if shapes:
    print("error: TopMetal2 belongs to the chip top and must stay empty")
    errors += 1

if errors:
    sys.exit(f"error: {errors} checks failed, {gds_file} not written")
output.write(gds_file)
print(f"writing {gds_file}")
