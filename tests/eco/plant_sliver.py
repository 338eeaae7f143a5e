"""Deliberate test fault: a copy of a GDS with an M3 sliver 10 nm wide in the middle of a given cell's named region."""
import sys

import klayout.db as db

source, top, x, y, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
layout = db.Layout()
layout.read(source)
layout.cell(top).shapes(layout.layer(30, 0)).insert(db.DBox(x, y, x + 0.010, y + 0.200))
layout.write(out)
