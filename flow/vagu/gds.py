import re
import sys

import klayout.db as db

# The file names come as KLayout variables: the routed DEF, the technology and cell LEFs, the cells' GDS
# files, the lane's GDS, the KLayout technology, the pattern of cells that may stay empty, and the output.
design = globals()["design"]
tech = db.Technology()
tech.load(globals()["tech_file"])

# DEF READER
# LEF files are named by their full paths, since the technology's own paths count from the DEF's folder
# and vias would be lost without a word.
options = tech.load_layout_options
options.lefdef_config.lef_files = globals()["lef_files"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells that the DEF placed hold only their LEF views. They are emptied, and the cells' GDS files
# fill them under the same names. The lane's GDS comes last and replaces its cell whole. It holds its
# own copies of the kit's cells, which are the same as the kit's and replace them unchanged.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cell in placed:
    cell.clear()
for gds in globals()["gds_files"].split():
    layout.read(gds)
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(globals()["lane_gds"], replace)

# A cell with no layout may stay empty only if its name matches the allowed pattern.
allowed = re.compile(globals()["allow_empty"])
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and cell.is_empty() and cell.child_cells() == 0 and not cell.name.startswith("VIA")]
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)
for name in sorted(empty):
    print(f"cell {name} has no layout and stays empty")

# OUTPUT
# Only the design's own tree is written, not the other cells of the GDS files.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(globals()["out_file"])
print(f"wrote {globals()['out_file']}")
