# GDS merge of a routed level

import re
import sys

import pya

# Read the DEF with the platform's layer map, taking the cells' layouts from the library GDS files
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts.split()
options.lefdef_config = config

print(f"Reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Read each hardened block's own GDS over its empty cell. Its standard cells overwrite the
# library's cells of the same name, which they equal, so that both levels share one copy.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block_layout in block_layouts.split():
    print(f"Reading {block_layout}")
    layout.read(block_layout, block_options)

# Refuse a placed cell without a layout, unless its name is allowed to stay empty. The register
# files have an abstract only.
empty = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty() and not re.fullmatch(allow_empty, child.name):
        empty.add(child.name)
if empty:
    print(f"Cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Write no date into the header, so that the same layout always gives the same file
print(f"Writing {gds_file}")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
