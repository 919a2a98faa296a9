# Routed DEF and the kit's cell and SRAM layouts merged into one GDS, run as
#   klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS -rd platform=DIR -rd lefs="..." -rd gds="..."
#
# Values given with -rd arrive as global variables of this script.

import os
import re
import sys

import pya


def fail(text):
    print(f"gds.py: {text}", file=sys.stderr)
    sys.exit(1)


for name in ("design", "out", "platform", "lefs", "gds"):
    if name not in globals():
        fail(f"missing -rd {name}")

# LEF macros, which the kit's layouts replace
lef_files = [os.path.abspath(path) for path in lefs.split()]
masters = set()
for path in lef_files:
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
if not masters:
    fail("no MACRO in the LEF files")

# Routed design, read with the kit's layer map and absolute LEF paths
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no top cell")

library = pya.Layout()
for path in gds.split():
    if not os.path.exists(path):
        fail(f"no file {path}")
    library.read(path)

# Cells of the design take the kit's layout in place of their LEF abstract
used = set()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    used.add(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
if not used:
    fail("the DEF places no cell of the LEF files")

# Stream dates would make every rebuild differ from the signed GDS, so none are written.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds.py: {len(used)} cells from the kit's layouts, top {top.name}, written to {out}")
