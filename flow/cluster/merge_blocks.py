import os
import sys

import pya

# each block's own layout is read first; the top's layout follows, and its
# cells of the same name (the empty block and the kit's cells) give way to
# those already read
layout = pya.Layout()
blocks = []
for path in os.environ["BLOCK_GDS"].split():
    layout.read(path)
    blocks.extend(cell.name for cell in layout.top_cells() if cell.name not in blocks)

top_layout = pya.Layout()
top_layout.read(os.environ["TOP_GDS"])
if abs(top_layout.dbu - layout.dbu) > 1e-12:
    sys.exit("merge: the top's database unit differs from the blocks'")

# a cell that both hold must be the same cell, or the top would take the
# block's copy of something else
def shape_counts(cell):
    return sorted(
        (info.layer, info.datatype, cell.shapes(index).size())
        for index, info in zip(cell.layout().layer_indexes(), cell.layout().layer_infos())
        if cell.shapes(index).size()
    )


differing = []
for cell in top_layout.each_cell():
    if cell.name in blocks:
        continue
    shared = layout.cell(cell.name)
    if shared is not None and shape_counts(shared) != shape_counts(cell):
        differing.append(cell.name)
if differing:
    sys.exit("merge: the top and its blocks hold different cells named " + ", ".join(sorted(differing)[:10]))

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(os.environ["TOP_GDS"], options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [os.environ["TOP"]]:
    sys.exit("merge: the merged layout has the top cells " + ", ".join(tops))
for name in blocks:
    placed = layout.cell(name).parent_cells()
    if not placed:
        sys.exit("merge: the top places no " + name)

layout.write(os.environ["GDS"])
print("merge: %s, %s from %s, %d cells" % (os.environ["GDS"], ", ".join(blocks), os.environ["BLOCK_GDS"], layout.cells()))
