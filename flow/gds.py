# ============================================================================
# gds.py: GDS of a routed level, merged from its DEF and cell layouts
# ============================================================================
# Run by KLayout with the variables design, def_file, lef_files, gds_files,
# tech_file, out_file and allow_empty (a regular expression). Every cell
# that the DEF places is replaced by its own layout; a cell that stays empty
# stops the merge unless its name matches allow_empty.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so the views
# are named here with full paths
config.lef_files = lef_files.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Abstracts out, layouts in
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the tree under the design's cell is kept
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, allowed")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(missing))}")

merged.write(out_file)
print(f"gds: wrote {out_file}, {merged.cells()} cells")
