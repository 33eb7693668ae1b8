# Test layout of one supply tap

import sys

import klayout.db as db

# A TopMetal2 tap of 104 x 41.34 um at the die's south edge across five 8 um TopMetal1 straps at
# 24 um pitch, joined to each by a TopVia2 array, as flow/supply_pins.tcl draws them. With
# "covered", one TopMetal1 plate under the whole tap carries vias everywhere, which leaves no room
# for a slit.
path = sys.argv[1]
covered = len(sys.argv) > 2 and sys.argv[2] == "covered"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chimaera_ecc")
top_metal1 = layout.layer(126, 0)
top_via2 = layout.layer(133, 0)
top_metal2 = layout.layer(134, 0)
top.shapes(top_metal2).insert(db.DBox(100.0, 0.0, 204.0, 41.34).to_itype(layout.dbu))
straps = [(100.0, 204.0)] if covered else [(100.0 + 24.0 * strap, 108.0 + 24.0 * strap) for strap in range(5)]
for x0, x1 in straps:
    top.shapes(top_metal1).insert(db.DBox(x0, 11.34, x1, 80.0).to_itype(layout.dbu))
    y = 11.34 + 0.95
    while y + 0.9 <= 41.34 - 0.95:
        x = x0 + 0.95
        while x + 0.9 <= x1 - 0.95:
            top.shapes(top_via2).insert(db.DBox(x, y, x + 0.9, y + 0.9).to_itype(layout.dbu))
            x += 1.96
        y += 1.96
layout.write(path)
print(f"Wrote {path}")
