# GDS of a block from its final DEF

import re
import sys

import pya

# Read the DEF with the platform's layer map and absolute LEF paths, since
# the technology file's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [path for path in lef_files.split() if path]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print(f"Read {def_file}")

# Empty every cell that the GDS files will fill, and keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Let a later file replace a cell, so that a block's GDS, which holds the
# same standard cells, does not draw them twice
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge_options)
    print(f"Merged {path}")

# Keep the design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"{errors} error(s), no GDS written")
    sys.exit(1)

result.write(gds_file)
print(f"Wrote {gds_file}")
