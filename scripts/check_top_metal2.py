# TopMetal2 check of the GDS

import json
import os
import sys

import klayout.db as db

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
gds = os.environ.get("XIC_CHECK_GDS", os.path.join(root, "build/flow/results/6_final.gds"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
layer_map = os.path.join(kit, "sg13g2.map")
rule_file = os.path.join(kit, "drc/rule_decks/sg13g2_tech_default.json")


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Look up the layer numbers in the kit's map
numbers = {}
with open(layer_map) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            name = fields[0] if fields[0] != "NAME" else fields[1].split("/")[0]
            numbers.setdefault(name, set()).add(int(fields[2]))
for name in ("TopMetal2", "TopVia2", "TopMetal1"):
    if len(numbers.get(name, ())) != 1:
        stop(f"{layer_map} gives no single layer number for {name}")
top_metal2 = numbers["TopMetal2"].pop()
top_via2 = numbers["TopVia2"].pop()
top_metal1 = numbers["TopMetal1"].pop()
print(f"layer map: TopMetal2 {top_metal2}, TopVia2 {top_via2}, TopMetal1 {top_metal1}")

# Read the kit's TM2.bR values
with open(rule_file) as file:
    rules = json.load(file)["drc_rules"]
space = rules["TM2_bR"]
width = rules["TM2_bR_w"]
run_length = rules["TM2_bR_cr"]
print(f"TM2.bR: {space} um between TopMetal2 lines where one is wider than {width} um over a run of more than {run_length} um")

# Read the layout
if not os.path.isfile(gds):
    stop(f"GDS {gds} not found")
print(f"reading {gds}")
layout = db.Layout()
layout.read(gds)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    stop(f"{len(top_cells)} top cells in {gds}")
top = top_cells[0]
print(f"top cell {top.name}, {layout.cells()} cells")

# Count shapes on every datatype of the checked layers
# A TopVia2 cut in the block would land on TopMetal2 of the chip top, so
# it is held to the same rule.
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (top_metal2, top_via2, top_metal1):
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[(info.layer, info.datatype)] = shapes
for name, number in (("TopMetal2", top_metal2), ("TopVia2", top_via2), ("TopMetal1", top_metal1)):
    found = {key: value for key, value in counts.items() if key[0] == number}
    detail = ", ".join(f"{layer}/{datatype} {value}" for (layer, datatype), value in sorted(found.items()))
    print(f"{name}: {sum(found.values())} shapes ({detail or 'layer absent'})")

# Check that the layout carries the block's grid
failures = 0
grid = sum(value for key, value in counts.items() if key[0] == top_metal1)
if grid == 0:
    print("FAIL  no TopMetal1 shape, so this is not the block's routed layout")
    failures += 1

above = sum(value for key, value in counts.items() if key[0] in (top_metal2, top_via2))
if above:
    print(f"FAIL  {above} shapes on TopMetal2 and TopVia2, which belong to the chip top")
    failures += 1
else:
    print("PASS  no shape on TopMetal2 or TopVia2")

# Measure TM2.bR where TopMetal2 exists
# The lines wider than the rule's width survive an undersize and oversize
# by half of it, as in the kit's deck. Shielding is off because every wide
# line is also on the drawn layer and would shield its own pairs.
drawn = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == top_metal2 and info.datatype == 0:
        drawn.insert(top.begin_shapes_rec(index))
if not drawn.is_empty():
    drawn.merge()
    half = int(round(width / 2 / layout.dbu))
    wide = drawn.sized(-half).sized(half)
    pairs = drawn.separation_check(wide, int(round(space / layout.dbu)), metrics=db.Metrics.Projection, shielded=False,
                                   min_projection=int(round(run_length / layout.dbu)) + 1)
    gaps = sorted({pair.bbox() for pair in pairs.each()}, key=str)
    print(f"TM2.bR: {drawn.count()} TopMetal2 polygons, {wide.count()} of them wide, {len(gaps)} gaps under {space} um")
    if gaps:
        failures += 1
        for gap in gaps[:5]:
            box = gap.to_dtype(layout.dbu)
            print(f"FAIL  TM2.bR gap from ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")

print(f"{failures} checks failed")
sys.exit(1 if failures else 0)
