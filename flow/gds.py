# ============================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--allow-empty", default="fake.*")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
cell_gds_files = [os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]

# ============================================================================
# Design
# ============================================================================

# The platform's technology file gives the layer map and the DEF reader's
# settings. Its LEF paths are relative and would be taken from the DEF's
# folder, which silently loses the vias, so absolute paths replace them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

# Each cell that the DEF places is an empty placeholder until the kit's
# layout of that name is read into it. Cells stay as instances.
for gds_file in cell_gds_files:
    layout.read(gds_file)

# The kit's libraries bring every cell, and those that the design does not
# place are dropped again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(arguments.allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)

if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# ============================================================================
# Output
# ============================================================================

layout.write(arguments.output)
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
print(f"gds: {arguments.output}, top {top.name}, {len(list(top.called_cells()))} cells, empty: {' '.join(empty)}")
