import re
import sys

import pya

print("reading %s" % gds_file)
layout = pya.Layout()
layout.read(gds_file)
failures = 0


def judge(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


# TOP AND SLICES
tops = [cell.name for cell in layout.top_cells()]
judge(tops == [top], "top cells: %s" % " ".join(tops))
if layout.has_cell(block):
    slice_cell = layout.cell(block)
    layers = sum(not slice_cell.bbox_per_layer(index).empty() for index in layout.layer_indexes())
    judge(layers > 0, "%s has a layout on %d layers" % (block, layers))
    placed = sum(1 for parent in slice_cell.each_parent_inst()
                 for _ in range(parent.inst().size()))
    judge(placed == int(block_count), "%s placed %d times, expected %s" % (block, placed, block_count))
else:
    judge(False, "no cell %s" % block)

# EMPTY CELLS
# Only the SRAMs, which the kit ships without a layout, may be empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
judge(all(re.fullmatch(allow_empty, name) for name in empty), "empty cells: %s" % " ".join(empty))
print("empty cells: %s" % " ".join(empty))

print("checked %s: %d failures" % (gds_file, failures))
sys.exit(1 if failures else 0)
