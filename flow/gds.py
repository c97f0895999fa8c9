# ============================================================================
# gds.py
# Routed DEF merged with the cell and SRAM layouts
# ============================================================================
# Run by KLayout with -rd def_file, lyt, lefs, cells, allow_empty, top and out.
import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Read the routed design
# ----------------------------------------------------------------------------
# The technology's map and LEF paths are made absolute here, because the
# reader counts relative ones from the DEF's folder and then drops the vias
# with no more than a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), os.path.basename(config.map_file))
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# ----------------------------------------------------------------------------
# Merge the cell layouts
# ----------------------------------------------------------------------------
# Cells from LEF are abstracts; each is replaced by its drawn layout.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

# The SRAM's layout holds a few cells that are empty by design.
missing = []
top_cell = layout.cell(top)
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name != top and not re.fullmatch(allow_empty, cell.name):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]), file=sys.stderr)
    sys.exit(1)

# Only the design's own tree is written.
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top]:
    layout.delete_cell_rec(index)

layout.write(out)
print(f"gds: {out}, {len(list(top_cell.called_cells()))} cells under {top}", file=sys.stderr)
