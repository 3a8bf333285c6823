import sys

import klayout.db as db

# Two 10 um TopMetal2 straps 120 um long and 4 um apart break the rule. A
# third strap 5 um from the second, and a 3 um line 4 um from the first over
# only 40 um, keep it.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
metal = layout.layer(134, 0)
for left, bottom, right, top_edge in [(0, 0, 10, 120), (14, 0, 24, 120), (29, 0, 39, 120), (-7, 0, -4, 40)]:
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
layout.write(sys.argv[1])
