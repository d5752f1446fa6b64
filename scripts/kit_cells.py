# The kit's standard cells, each placed 1 um apart from the next in one top
# cell, so that the flow's DRC deck can show which rules the cells break on
# their own. Runs in KLayout's Python:
#   klayout -b -r scripts/kit_cells.py -rd output=GDS -rd inputs="GDS ..."
import klayout.db as db

layout = db.Layout()
for path in inputs.split():
    layout.read(path)
cells = [cell for cell in layout.top_cells()]
if not cells:
    raise RuntimeError(f"no cells in {inputs}")
top = layout.create_cell("KIT_CELLS")
gap = int(round(1.0 / layout.dbu))
row_pitch = int(round(3.0 / layout.dbu))
x = 0
y = 0
for index, cell in enumerate(cells):
    box = cell.bbox()
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x - box.left, y - box.bottom))))
    x += box.width() + gap
    if index % 20 == 19:
        x = 0
        y += row_pitch
layout.write(output)
print(f"{len(cells)} cells in {output}")
