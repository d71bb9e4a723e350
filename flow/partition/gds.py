# ===========================================================================
# gds.py  Final DEF merged with the cell layouts into GDS
# ===========================================================================

# klayout -b -zz -r gds.py -rd design=TOP -rd def=DEF -rd tech=LYT
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd empty="MACRO ..." -rd out=GDS

import sys

import klayout.db as db

names = ("design", "def", "tech", "lefs", "gds", "empty", "out")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"gds.py: missing -rd {', '.join(missing)}")

# ---------------------------------------------------------------------------
# DEF with the technology's layer map
# ---------------------------------------------------------------------------

# LEF paths are given in full: the technology file names its LEF relative
# to the DEF's folder, and a DEF read from elsewhere then loses its vias
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Placement blockages and regions are layout aids with no mask layer
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds.py: the DEF has no cell {design}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# Each standard cell's LEF abstract is replaced by its drawn layout. The
# SRAM stand-ins have no layout and stay empty cells: their LEF declares a
# foreign cell, so the DEF reader draws none of their pins.

# Only the top cells of each file stand in for the DEF's cells. A partition's
# layout also holds its own vias, whose names the top's DEF reuses for other
# shapes (VIA45_1_2_58_58 lands on M4 with 104 x 24 nm at the top and with
# 120 x 96 nm in the partition), and taking those shorted the grid.
libraries, sources = [], {}
for path in gds.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    sources.update((cell.name, cell) for cell in library.top_cells())

without_layout = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = sources.get(cell.name)
    if source is None:
        without_layout.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Via cells of the DEF have no layout of their own; a kit cell must have one
allowed = set(empty.split())
unexpected = sorted(name for name in without_layout if "_ASAP7_75t_" in name and name not in allowed)
if unexpected:
    sys.exit(f"gds.py: no layout for {len(unexpected)} cells, such as {', '.join(unexpected[:5])}")

layout.cleanup()
layout.write(out)
from_lef = sorted(name for name in without_layout if name in allowed)
print(f"gds.py: {design} written to {out}; from LEF only: {', '.join(from_lef)}")
