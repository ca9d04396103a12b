import os
import re

import pya

layout = pya.Layout()
layout.read(os.environ["VIEW_GDS"])

tops = layout.top_cells()
print("readback top_cells " + " ".join(cell.name for cell in tops))
for cell in tops:
    box = cell.dbbox()
    print(f"readback top {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"readback cells {layout.cells()}")
print(f"readback dbu {layout.dbu}")

# Cells with no shapes and no children. The macros have no layout of their
# own and are expected here; anything else lost its layout in the merge.
allowed_empty = re.compile(os.environ.get("EMPTY_ALLOWED", "^$"))
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("readback empty_cells " + " ".join(empty))
print("readback unexpected_empty_cells " + " ".join(name for name in empty if not allowed_empty.match(name)))
print("readback done")
