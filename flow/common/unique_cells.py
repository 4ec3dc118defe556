import pya

layout = pya.Layout()
layout.read(gds_file)

# The kit's cells come twice into a top that takes a block's GDS, once from
# the kit and once inside the block, and the reader renames the second copy
# NAME$1. Every instance of a copy is pointed back at the kit's cell, and the
# copy is deleted.
copies = 0
for cell in list(layout.each_cell()):
    name, _, suffix = cell.name.partition("$")
    if not suffix or not layout.has_cell(name):
        continue
    original = layout.cell(name)
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    copies += 1
layout.write(gds_file)
print("unique_cells: %s has %d cells, %d copies removed" % (gds_file, len(list(layout.each_cell())), copies))
