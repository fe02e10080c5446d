import os
import sys

import klayout.db as db

TOPMETAL2 = db.LayerInfo(134, 0)
METAL5 = db.LayerInfo(67, 0)


def write(name, lines, lower_lines=(), child_lines=(), child_transform=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(TOPMETAL2)
    for x0, y0, x1, y1 in lines:
        top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))

    lower = layout.layer(METAL5)
    for x0, y0, x1, y1 in lower_lines:
        top.shapes(lower).insert(db.DBox(x0, y0, x1, y1))

    if child_lines:
        child = layout.create_cell(name + "_strap")
        for x0, y0, x1, y1 in child_lines:
            child.shapes(metal).insert(db.DBox(x0, y0, x1, y1))
        top.insert(db.DCellInstArray(child.cell_index(), child_transform))
    layout.write(os.path.join(sys.argv[1], name + ".gds"))


os.makedirs(sys.argv[1], exist_ok=True)

# PASSING LAYOUT
write("tm2_pass", [
    (0, 0, 4, 300), (15, 0, 19, 300), (30, 0, 34, 300), (45, 0, 49, 300),  # 4 um straps at the top's pitch
    (100, 0, 104, 200), (107, 0, 111, 200),                                  # thin lines 3 um apart
    (200, 0, 210, 200), (215, 0, 225, 200),                                  # wide lines exactly 5 um apart
    (300, 0, 310, 200), (314, 150, 318, 200),                                # 50 um run, not more
    (400, 0, 410, 200), (413, 0, 417, 40),                                   # 40 um run
    (500, 0, 505, 200), (508, 0, 512, 200),                                  # exactly 5 um wide
], lower_lines=[(600, 0, 610, 200), (612, 0, 622, 200)])                     # close wide lines on Metal5

# FAILING LAYOUTS
write("tm2_fail_wide_beside_thin", [(0, 0, 10, 200), (14, 50, 18, 150)])
write("tm2_fail_limits", [(0, 0, 5.001, 200), (10, 0, 14, 50.001)])
write("tm2_fail_ring", [
    (0, 0, 200, 10), (0, 190, 200, 200), (0, 0, 10, 200), (190, 0, 200, 200),  # 10 um ring
    (13, 10, 17, 190),                                                         # strap 3 um inside
])
write("tm2_fail_hierarchy", [(0, 0, 10, 200)],
      child_lines=[(0, 0, 120, 4)], child_transform=db.DCplxTrans(1, 90, False, 18, 40))
