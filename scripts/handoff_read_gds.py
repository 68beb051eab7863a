"""Read-back of a hand-off GDS in KLayout: its one top cell and that cell's extent."""

import sys

import klayout.db as db

path, top = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: top cells {' '.join(tops) or 'none'}")
if tops != [top]:
    sys.exit(f"gds: {path} has top cells {tops or 'none'}, expected {top} alone")
box = layout.cell(top).dbbox()
print(f"gds: {top} extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

# Child cells without shapes: black boxes that the hub must fill
for cell in layout.each_cell():
    if cell.name != top and cell.is_empty():
        print(f"gds: empty cell {cell.name}")
    elif cell.name != top and cell.name.startswith("link_port"):
        print(f"gds: cell {cell.name} with {cell.dbbox()}")
print("handoff read gds: done")
