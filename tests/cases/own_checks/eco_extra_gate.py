import sys

import klayout.db as db

# one gate shape, 20 x 216 nm, added to the top cell at 10 um 10 um
layout = db.Layout()
layout.read(sys.argv[1])
gate = layout.layer(7, 0)
layout.top_cell().shapes(gate).insert(db.DBox(10.0, 10.0, 10.02, 10.216))
layout.write(sys.argv[2])
