# ============================================================================
# def2gds.py  GDS of a routed DEF with the cell layouts merged
# ============================================================================

# Run as: klayout -zz -r scripts/def2gds.py -rd def=D -rd gds=OUT -rd top=T
#   -rd lyt=TECH.lyt -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"
#   -rd empty=REGEX
# Cells whose names match REGEX may stay without a layout (macros that the kit
# ships as abstracts alone). Any other cell left empty is an error.

import re
import sys

import klayout.db as db

names = globals()


def argument(name, default=None):
    value = names.get(name, default)
    if value is None:
        sys.exit(f"def2gds: FAIL -rd {name} is missing")
    return value


def_file = argument("def")
gds_file = argument("gds")
top_name = argument("top")
lyt_file = argument("lyt")
lef_files = argument("lefs").split()
cell_files = argument("cells").split()
allow_empty = re.compile(argument("empty", "^$"))

# ----------------------------------------------------------------------------
# DEF with the technology's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which would
# lose the vias without an error, so every LEF is given here by full path.
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"def2gds: FAIL no cell {top_name} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Placed cells come in as LEF abstracts. Their shapes are dropped and the
# library's layouts merged in by name; via cells keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for cell_file in cell_files:
    layout.read(cell_file)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allow_empty.search(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"def2gds: FAIL {len(missing)} cells without a layout: {' '.join(sorted(missing)[:20])}")

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"def2gds: wrote {gds_file}, {layout.cells()} cells, top {top_name}")
