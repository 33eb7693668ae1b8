# TopMetal2 tap slits

import math
import os
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"TAP SLITS FAIL: no klayout module in {sys.executable}: {error}")
    sys.exit(1)

TOP_CELL = os.environ.get("TOPCELL", "chimaera_ecc")
TOP_METAL2 = (134, 0)
TOP_METAL2_SLIT = (134, 24)
TOP_VIA2 = (133, 0)

# The kit asks for slits in TopMetal2 wider than 30 um (Slt.c). A slit is 2.8 to 20 um on each edge
# (Slt.a, Slt.b), enclosed by 1 um of metal (Slt.f) and 1 um from TopVia2. The values below keep
# half a micron more.
WIDEST = 30.0
SLIT_WIDTH = 3.0
SLIT_LONGEST = 18.0
BRIDGE = 3.0
ENCLOSURE = 1.5
VIA_CLEARANCE = 1.5
# The metal left between two slit columns stays under this width
TOOTH_WIDEST = 28.0


def fail(reason):
    print(f"TAP SLITS FAIL: {reason}")
    sys.exit(1)


def free_intervals(start, end, blocked):
    free = []
    position = start
    for low, high in sorted(blocked):
        if low > position:
            free.append((position, low))
        position = max(position, high)
    if end > position:
        free.append((position, end))
    return free


def slit_columns(start, end, blocked):
    """Centres of slit columns along the long axis of a plate from start to end."""
    usable = free_intervals(start + ENCLOSURE, end - ENCLOSURE, blocked)
    centres = []
    for low, high in usable:
        width = high - low
        if width < SLIT_WIDTH:
            continue
        # Fill a wide gap with evenly spaced columns
        count = max(1, math.ceil((width - SLIT_WIDTH) / (TOOTH_WIDEST + SLIT_WIDTH)))
        step = width / count
        for index in range(count):
            centres.append(low + step * (index + 0.5))
    edges = [start] + [edge for centre in centres
                       for edge in (centre - SLIT_WIDTH / 2, centre + SLIT_WIDTH / 2)] + [end]
    teeth = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
    widest = max(teeth)
    if widest >= TOOTH_WIDEST:
        return None, widest
    return centres, widest


def slit_rows(start, end):
    """Spans of the slits across the short axis, bridged every SLIT_LONGEST."""
    length = end - start - 2 * ENCLOSURE
    count = max(1, math.ceil((length + BRIDGE) / (SLIT_LONGEST + BRIDGE)))
    slit = (length - (count - 1) * BRIDGE) / count
    if slit < SLIT_WIDTH:
        return None
    return [(start + ENCLOSURE + index * (slit + BRIDGE),
             start + ENCLOSURE + index * (slit + BRIDGE) + slit) for index in range(count)]


if len(sys.argv) != 2:
    fail("usage: tap_slits.py GDS")
path = sys.argv[1]

# Read the layout
print(f"Reading {path}")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")
top = layout.cell(TOP_CELL)
if top is None:
    fail(f"no cell {TOP_CELL} in {path}")
dbu = layout.dbu
metal = layout.find_layer(*TOP_METAL2)
via = layout.find_layer(*TOP_VIA2)
if metal is None:
    fail("no TopMetal2 in the layout")
slit_layer = layout.layer(*TOP_METAL2_SLIT)

# Redraw the slits from scratch
top.shapes(slit_layer).clear()
plates = db.Region(top.shapes(metal)).merged()
vias = db.Region(top.begin_shapes_rec(via)) if via is not None else db.Region()

# Slit each plate wider than the kit allows
taps = 0
slits = 0
for polygon in plates.each():
    box = polygon.bbox()
    width = box.width() * dbu
    height = box.height() * dbu
    if min(width, height) <= WIDEST:
        continue
    if not polygon.is_box():
        fail(f"TopMetal2 shape over {WIDEST} um wide at {box.center().to_dtype(dbu)} is not a rectangle")
    horizontal = width >= height
    inside = vias & db.Region(box)
    if horizontal:
        long_start, long_end = box.left * dbu, box.right * dbu
        short_start, short_end = box.bottom * dbu, box.top * dbu
        blocked = [(via_box.left * dbu - VIA_CLEARANCE, via_box.right * dbu + VIA_CLEARANCE)
                   for via_box in (shape.bbox() for shape in inside.each())]
    else:
        long_start, long_end = box.bottom * dbu, box.top * dbu
        short_start, short_end = box.left * dbu, box.right * dbu
        blocked = [(via_box.bottom * dbu - VIA_CLEARANCE, via_box.top * dbu + VIA_CLEARANCE)
                   for via_box in (shape.bbox() for shape in inside.each())]
    centres, widest = slit_columns(long_start, long_end, blocked)
    if centres is None:
        fail(f"TopMetal2 plate {width:.2f} x {height:.2f} um at {box.center().to_dtype(dbu)}: "
             f"its vias leave a {widest:.2f} um strip without room for a slit")
    rows = slit_rows(short_start, short_end)
    if rows is None:
        fail(f"TopMetal2 plate {width:.2f} x {height:.2f} um at {box.center().to_dtype(dbu)} is too short for a slit")
    for centre in centres:
        for low, high in rows:
            if horizontal:
                slit = db.DBox(centre - SLIT_WIDTH / 2, low, centre + SLIT_WIDTH / 2, high)
            else:
                slit = db.DBox(low, centre - SLIT_WIDTH / 2, high, centre + SLIT_WIDTH / 2)
            top.shapes(slit_layer).insert(slit.to_itype(dbu))
            slits += 1
    taps += 1
    print(f"  plate {width:.2f} x {height:.2f} um at {box.center().to_dtype(dbu)}: "
          f"{len(centres)} columns of {len(rows)} slits, widest metal {widest:.2f} um")

# Write the layout back
if taps == 0:
    print("No TopMetal2 plate is wider than the kit allows")
temporary = f"{path}.slits.gds"
try:
    layout.write(temporary)
    os.replace(temporary, path)
except Exception as error:
    fail(f"cannot write {path}: {error}")
print(f"TAP SLITS: {taps} plates, {slits} slits in {path}")
