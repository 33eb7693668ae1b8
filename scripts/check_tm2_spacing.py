# TopMetal2 wide-line spacing check

import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"TM2_SPACING FAIL no klayout module in {sys.executable}: {error}")
    sys.exit(1)

TOP_CELL = "chimaera_ecc"
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
SHOWN = 20

# TopMetal2 drawing and pin purposes in the kit's layer map
LAYERS = [(134, 0), (134, 2)]


def verdict(passed, figure):
    print(f"TM2_SPACING {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


if len(sys.argv) != 2:
    verdict(False, "usage: check_tm2_spacing.py GDS")
path = sys.argv[1]

# Load the TopMetal2 layers only
print(f"Reading {path}")
options = db.LoadLayoutOptions()
options.create_other_layers = False
for index, (layer, datatype) in enumerate(LAYERS):
    options.layer_map.map(db.LayerInfo(layer, datatype), index)
layout = db.Layout()
try:
    layout.read(path, options)
except Exception as error:
    verdict(False, f"cannot read {path}: {error}")
top = layout.cell(TOP_CELL)
if top is None:
    verdict(False, f"no top cell {TOP_CELL} in {path}")
dbu = layout.dbu

# Merge drawing and pin shapes of the whole hierarchy
metal = db.Region()
for layer, datatype in LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"  no shapes on {layer}/{datatype}")
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    print(f"  {layer}/{datatype}: {shapes.count()} shapes")
    metal += shapes
if metal.is_empty():
    verdict(False, f"no TopMetal2 shapes in {path}")
metal.merge()
print(f"  {metal.count()} merged TopMetal2 polygons")

# Keep the parts wider than the width limit
# Shrinking by half the limit removes every part exactly at the limit, since the rule is for wider lines.
half_width = round(WIDTH_UM / 2 / dbu)
wide = metal.sized(-half_width).sized(half_width) & metal
print(f"  {wide.count()} polygons wider than {WIDTH_UM:g} um")
if wide.is_empty():
    verdict(False, f"no TopMetal2 line wider than {WIDTH_UM:g} um in {path}, so the grid is missing")

# Check the space to wide parts along runs longer than the run limit
# Shielding stays off, because a wide line lies in both inputs and would shield its own edges, which
# hides the space between two wide lines.
print(f"Checking space under {SPACE_UM:g} um where a run is over {RUN_UM:g} um")
pairs = metal.separation_check(
    wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None, False)

# Drop the mirrored pair that two wide lines give
found = {}
for pair in pairs.each():
    box = pair.bbox()
    found[(box.left, box.bottom, box.right, box.top)] = pair
violations = [found[key] for key in sorted(found)]

# Report places and count
for pair in violations[:SHOWN]:
    box = pair.bbox()
    run = max(pair.first.length(), pair.second.length()) * dbu
    print(f"  violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
          f"{box.top * dbu:.3f}) um: space {pair.distance() * dbu:.3f} um, run {run:.3f} um")
if len(violations) > SHOWN:
    print(f"  ... {len(violations) - SHOWN} more")
figure = (f"{len(violations)} violations of {SPACE_UM:g} um space to TopMetal2 wider than {WIDTH_UM:g} um "
          f"over runs above {RUN_UM:g} um")
verdict(not violations, figure)
