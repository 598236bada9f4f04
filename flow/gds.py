import os
import sys

import pya

def_path = os.environ["GDS_DEF"]
gds_path = os.environ["GDS_OUT"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
technology_file = os.environ["TECHNOLOGY_FILE"]
empty_allowed = os.environ.get("EMPTY_CELLS", "").split()
top_name = os.environ.get("TOP", "fbc")

# DEF WITH THE PLATFORM'S LAYER MAP
# Cells are read as empty references, so that each is filled from the kit's GDS by name and stays
# an instance in the result.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")
used = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cell_gds_files:
    layout.read(path, merge)

# Cells of the kit's GDS that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.delete()

# Every cell that the design places must have a layout, except the macros, which stay empty.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in empty_allowed):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, for example {sorted(missing)[:5]}")

layout.write(gds_path)
print(f"gds: wrote {gds_path} with {len(used)} cell masters under {top_name}")
