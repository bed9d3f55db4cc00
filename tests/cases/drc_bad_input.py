"""Bad input for the whole-die DRC"""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
die = top.dbbox()

# Draw an M2 wire 10 nm wide beside the die
# The deck's minimum M2 width is 18 nm, and no stock block breaks it.
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.DBox(die.right + 1.0, die.bottom + 1.0, die.right + 1.01, die.bottom + 2.0))
layout.write(target)
print(f"drc_bad_input: {target} holds a 10 nm M2 wire at x = {die.right + 1.0:.3f} um")
