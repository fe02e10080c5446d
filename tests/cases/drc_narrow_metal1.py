# Writes a layout whose only shape is a Metal1 line 0.10 um wide, under the kit's minimum width of
# 0.16 um (M1.a): a bad input on which the deep-mode DRC stand-in (scripts/kit_drc_deep.sh) must fail.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("narrow_metal1")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 5000))
layout.write(sys.argv[1])
