import os
import re

import pya

# Each fault is a copy of one file of the good set in source, written to
# target under the name that its check expects


def text(name):
    level = "aec_slice" if name.startswith("aec_slice") else "aec_top"
    with open(os.path.join(source, level, name)) as handle:
        return handle.read()


def write(name, content):
    with open(os.path.join(target, name), "w") as handle:
        handle.write(content)


# LIBERTY CUT SHORT
content = text("aec_slice_SS.lib")
write("aec_slice_SS.lib", content[:len(content) // 2])

# LIBERTY OF ANOTHER CORNER
write("aec_top_FF.lib", text("aec_top_SS.lib"))

# LIBERTY WITHOUT SCAN CHECKS
# The timing groups of the scan inputs and the scan enable are dropped, as
# in a model written under a mode's case analysis
lines = text("aec_top_TT.lib").split("\n")
kept = []
pin = None
depth = 0
skipping = None
for line in lines:
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if skipping is None and re.match(r"\s*timing\(\)\s*\{", line) and re.fullmatch(r"scan_in\[\d+\]|scan_en", pin or ""):
        skipping = depth
    depth += line.count("{") - line.count("}")
    if skipping is not None:
        if depth <= skipping:
            skipping = None
        continue
    kept.append(line)
write("aec_top_TT.lib", "\n".join(kept))

# ABSTRACT CUT SHORT
content = text("aec_slice.lef")
write("aec_slice.lef", content[:len(content) // 2])

# CONSTRAINT ON A PORT THAT THE TOP LACKS
write("aec_top_func.sdc", text("aec_top_func.sdc") + "set_input_delay 100 -clock core_clk [get_ports mic_in_dat]\n")

# GDS WITHOUT THE SLICE'S LAYOUT
layout = pya.Layout()
layout.read(os.path.join(source, "aec_top", "aec_top.gds"))
layout.cell("aec_slice").prune_subcells()
layout.cell("aec_slice").clear_shapes()
layout.write(os.path.join(target, "aec_top.gds"))
