"""A bad input for the antenna check on the GDS: the kit's sg13g2_inv_1 with a Metal1 plate of about 83 um2 on
its input, whose two gates (0.24 um2) then stand at a ratio of about 345 on every layer, and a second
inverter with a plate of about 23 um2 (ratio about 100), which must pass. Written at run time from the kit's
cell library into the work folder."""
import sys

import klayout.db as db

kit, out = sys.argv[1], sys.argv[2]
source = db.Layout()
source.read(kit)
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("antenna_bad")
cell = layout.create_cell("sg13g2_inv_1")
cell.copy_tree(source.cell("sg13g2_inv_1"))
metal1 = layout.layer(8, 0)
for index, plate in ((0, 80.0), (1, 20.0)):
    x = index * 200.0
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0)))
    # From the input pin's Metal1 (0.31, 1.52 to 0.625, 1.85) out of the cell to the west, clear of the rails
    top.shapes(metal1).insert(db.DBox(x - 10.0, 1.52, x + 0.625, 1.85))
    top.shapes(metal1).insert(db.DBox(x - 11.0, 1.52, x - 10.0, 1.52 + plate))
layout.write(out)
