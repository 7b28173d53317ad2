import os
import re
import sys

import pya

# Run-time settings from klayout -rd: tech (the platform's .lyt), layer_map, lefs, def_file, gds_files,
# top, allow_empty, out.
def_folder = os.path.dirname(os.path.realpath(def_file))

# TECHNOLOGY
# The platform's .lyt names no LEF. A copy beside the DEF lists them, counted from the DEF's
# folder, since the reader resolves them from there and would drop the vias without them.
with open(tech) as source:
    text = source.read()
lef_entries = "".join(
    "<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(lef), def_folder))
    for lef in lefs.split())
text = re.sub(r"<lef-files>.*?</lef-files>", lef_entries, text)
text = re.sub(r"<map-file>.*?</map-file>", "<map-file>{}</map-file>".format(os.path.abspath(layer_map)), text)
run_tech = os.path.join(def_folder, "gds.lyt")
with open(run_tech, "w") as target:
    target.write(text)

technology = pya.Technology()
technology.load(run_tech)
options = technology.load_layout_options

# LAYOUT
os.chdir(def_folder)
layout = pya.Layout()
layout.read(os.path.basename(def_file), options)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the tree under the top cell is kept.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# CHECKS
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print("gds: cell {} has no layout".format(cell.name))
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: cell {} is not placed".format(cell.name))
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print("gds: wrote {} with {} cells".format(out, merged.cells()))
