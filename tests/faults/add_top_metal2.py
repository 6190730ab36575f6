# Deliberate test bug: TopMetal2 straps in the block's GDS

import sys

import klayout.db as db

# Rewrite the GDS in place with two TopMetal2 straps
# The straps are 10 um wide, run side by side for 100 um and are 3 um
# apart, so they also break TM2.bR.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()[0]
layer = layout.layer(134, 0)
box = top.bbox()
left = box.left + int(200 / layout.dbu)
bottom = box.bottom + int(200 / layout.dbu)
for offset in (0, 13):
    y = bottom + int(offset / layout.dbu)
    top.shapes(layer).insert(db.Box(left, y, left + int(100 / layout.dbu), y + int(10 / layout.dbu)))
layout.write(path)
print(f"added two TopMetal2 straps to {path}")
