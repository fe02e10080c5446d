import argparse
import os
import sys

import klayout.db as db

SPACE = 5.0      # um between the lines
WIDTH = 5.0      # um, a wider line needs SPACE
RUN = 50.0       # um, a longer parallel run needs SPACE
REPORTED = 20    # violations listed in full


def fail(message):
    print(f"check_tm2_spacing: fail, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a GDS file")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, needed when the file has more than one")
parser.add_argument("--require-metal", action="store_true", help="fail when the cell has no TopMetal2")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                    "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
arguments = parser.parse_args()

# LAYER
# The routed shapes are on the purpose that the map gives for NET and SPNET, so the check reads
# the same layer that the flow writes.
if not os.path.isfile(arguments.layer_map):
    fail(f"layer map '{arguments.layer_map}' not found")
metal_info = None
with open(arguments.layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            metal_info = db.LayerInfo(int(fields[2]), int(fields[3]))
if metal_info is None:
    fail(f"no TopMetal2 routing layer in {arguments.layer_map}")

# LAYOUT
if not os.path.isfile(arguments.gds):
    fail(f"layout '{arguments.gds}' not found")
layout = db.Layout()
layout.read(arguments.gds)
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
    top = tops[0]
if top.bbox().empty():
    fail(f"cell {top.name} is empty")
dbu = layout.dbu
print(f"Layout: {arguments.gds}, cell {top.name}, {layout.layers()} layers, dbu {dbu} um")

# TOPMETAL2 SHAPES
# Inductor regions, which the rule exempts, are checked like the rest: the design has none.
metal = db.Region()
metal_index = layout.find_layer(metal_info)
if metal_index is not None:
    metal = db.Region(top.begin_shapes_rec(metal_index))
metal.merge()
if arguments.require_metal and metal.is_empty():
    fail(f"no TopMetal2 {metal_info} shapes in {top.name}")
half_width = round(WIDTH / 2 / dbu)
wide = metal.sized(-half_width).sized(half_width) & metal
print(f"TopMetal2 {metal_info}: {metal.count()} merged shapes, {metal.area() * dbu * dbu:.0f} um2")
print(f"Wider than {WIDTH} um: {wide.count()} shapes, {wide.area() * dbu * dbu:.0f} um2")

# SPACING
# The space check keeps pairs closer than SPACE that run side by side for more than RUN. A pair
# counts when the wide part covers more than RUN of one of its two edges: a thin probe along the
# edge, one unit to each side, overlaps the wide shape by one unit for each unit of length.
run_limit = round(RUN / dbu)
pairs = metal.space_check(round(SPACE / dbu), False, db.Metrics.Projection, None, run_limit + 1, None)
violations = []
for pair in pairs.each():
    for edge in (pair.first, pair.second):
        inner = edge.shifted(-1)
        outer = edge.shifted(1)
        probe = db.Region(db.Polygon([inner.p1, inner.p2, outer.p2, outer.p1]))
        run = (probe & wide).area()
        if run > run_limit:
            violations.append((pair, run))
            break
print(f"Pairs closer than {SPACE} um over more than {RUN} um: {pairs.count()}")
print(f"Violations of {SPACE} um beside lines wider than {WIDTH} um: {len(violations)}")
for pair, run in violations[:REPORTED]:
    centre = pair.bbox().center()
    print(f"  at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um: space {pair.distance() * dbu:.3f} um, "
          f"wide run {run * dbu:.3f} um")
if len(violations) > REPORTED:
    print(f"  and {len(violations) - REPORTED} more")
if violations:
    fail(f"{len(violations)} violations in {top.name}")
print("check_tm2_spacing: pass")
