# deliberate test fault: adds one M6 wire piece to the top cell of a copy of a GDS file
import sys

import klayout.db as db

M6 = (60, 0)

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"m6_shape: {source} has {len(tops)} top cells")
top = tops[0]

centre = top.bbox().center()
wire = db.DBox(0, 0, 2.0, 0.032).moved(centre.x * layout.dbu, centre.y * layout.dbu)
top.shapes(layout.layer(*M6)).insert(wire)
layout.write(target)
print(f"m6_shape: M6 wire {wire} added to {top.name}")
