import sys

import klayout.db as db

# The slice of small_slice.def with its SRAM merged as an empty cell and
# its two hold buffers missing.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rcf_slice")
boundary = layout.layer(189, 4)
top.shapes(boundary).insert(db.DBox(0, 0, 1630.08, 729.54))
nand = layout.create_cell("sg13g2_nand2_1")
nand.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 1.44, 3.78))
sram = layout.create_cell("RM_IHPSG13_2P_512x32_c2_bm_bist")
top.insert(db.DCellInstArray(nand.cell_index(), db.DTrans(100.8, 3.78)))
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(4.8, 3.78)))
layout.write(sys.argv[1])
