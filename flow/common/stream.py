import re

import pya

# CELL LAYOUTS
# The kit's cells are drawn on a finer grid than the DEF, and the stream
# keeps theirs so that no cell shape is snapped.
cell_layouts = []
for name in gds_files.split():
    cells = pya.Layout()
    cells.read(name)
    cell_layouts.append(cells)

# DESIGN
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layouts = cell_layouts
options.lefdef_config.dbu = min(cells.dbu for cells in cell_layouts)
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Only the cells that the kit ships without a layout (the SRAMs) stay empty
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top_cell.cell_index())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    raise RuntimeError("stream: no layout for " + " ".join(missing))

# PIN SHAPES
# The DEF reader draws the block's pins on the pin purpose alone. They are
# copied to the metal, so that a wire from the level above that ends on a pin
# meets metal of the block.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if not info.name.endswith(".PIN"):
        continue
    metal = layout.layer(pya.LayerInfo(info.layer, 0, info.name[:-len(".PIN")]))
    for shape in top_cell.shapes(index).each():
        top_cell.shapes(metal).insert(shape)
        copied += 1

layout.write(out_file)
print("stream: wrote %s with %d cells, %d pin shapes drawn, empty: %s" % (
    out_file, layout.cells(), copied, " ".join(empty)))
