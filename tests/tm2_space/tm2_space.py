"""TopMetal2 space beside wide lines on the GDS (stands in for the kit's TM2.bR as sign-off runs it)

The kit's rule: 5.0 um of space beside a TopMetal2 line over 5.0 um wide, where the parallel run is over
50.0 um. Its deck measures with shielding, and marked nothing on a core ring whose two 10 um sides stood
3.0 um apart over 1,970 um. This reads the layer flat and measures without shielding: every edge pair under
5.0 um between the layer and its parts over 5.0 um wide, projected over more than 50.0 um, fails.

Usage: tm2_space.py GDS TOPCELL [--bad]   (--bad writes a bad input to GDS instead: two 10 um lines 3 um
apart over 100 um, and two 3 um apart over 40 um, which must pass)"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def fail(message):
    print(f"tm2-space: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) == 4 and sys.argv[3] == "--bad":
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2])
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0, 0, 100, 10))
    top.shapes(layer).insert(db.DBox(0, 13, 100, 23))
    top.shapes(layer).insert(db.DBox(200, 0, 240, 10))
    top.shapes(layer).insert(db.DBox(200, 13, 240, 23))
    layout.write(sys.argv[1])
    sys.exit(0)
if len(sys.argv) != 3:
    fail("usage: tm2_space.py GDS TOPCELL [--bad]")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
top = layout.cell(sys.argv[2])
if top is None:
    fail(f"no cell {sys.argv[2]} in {sys.argv[1]}")
index = layout.find_layer(*TOPMETAL2)
if index is None:
    fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {sys.argv[1]}")
unit = 1 / layout.dbu
drawn = db.Region(top.begin_shapes_rec(index)).merged()
if drawn.is_empty():
    fail("TopMetal2 is empty")
half = int(round(WIDTH / 2 * unit))
wide = drawn.sized(-half).sized(half)
pairs = drawn.separation_check(wide, int(round(SPACE * unit)), False, db.Metrics.Euclidian, None,
                               int(round(RUN * unit)) + 1, None, False)
print(f"tm2-space: {drawn.count()} TopMetal2 shapes, {wide.count()} parts over {WIDTH} um wide")
# Each pair is found from both sides when both lines are wide: report each place once
places = {}
for pair in pairs.each():
    box = pair.bbox()
    places.setdefault((box.left, box.bottom, box.right, box.top), pair)
for pair in places.values():
    box = pair.bbox().to_dtype(layout.dbu)
    print(f"tm2-space: {pair.distance() * layout.dbu:.3f} um at ({box.left:.2f}, {box.bottom:.2f}) to "
          f"({box.right:.2f}, {box.top:.2f})")
if places:
    fail(f"{len(places)} places under {SPACE} um beside a line over {WIDTH} um wide on a run over {RUN} um")
print(f"tm2-space: pass, no space under {SPACE} um beside a line over {WIDTH} um wide on a run over {RUN} um")
