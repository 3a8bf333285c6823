import sys

import klayout.db as db

# The first logic cell of the top, counting from the lower left, moves one
# site to the right. Fill and via cells are passed over.
SITE_UM = 0.48

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
cells = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_") and not inst.cell.name.startswith(("sg13g2_fill", "sg13g2_decap"))]
if not cells:
    sys.exit(f"{sys.argv[1]} places no logic cell")
inst = min(cells, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
moved = inst.dcplx_trans
inst.dcplx_trans = db.DCplxTrans(db.DTrans(SITE_UM, 0)) * moved
print(f"moved {inst.cell.name} at ({moved.disp.x:.2f}, {moved.disp.y:.2f}) by {SITE_UM} um")
layout.write(sys.argv[2])
