# ===========================================================================
# via_layout.py  Small GDS with two via cells for the via check
# ===========================================================================

# klayout -b -r via_layout.py -rd out=GDS -rd pad=HALF_HEIGHT_NM

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")


def via(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(1000, 1000))))


half = int(pad)
via("VIA_VIA45_1_2_58_58", [(40, (-52, -half, 52, half)), (45, (-12, -12, 12, 12)), (50, (-12, -52, 12, 52))])
via("VIA_VIA34_PLAIN", [(30, (-20, -12, 20, 12)), (35, (-12, -12, 12, 12)), (40, (-20, -12, 20, 12))])
layout.write(out)
