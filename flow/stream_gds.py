import fnmatch
import sys

import pya

# Variables from the command line (klayout -zz -rd NAME=VALUE).
layout_def = def_file  # noqa: F821
layout_gds = gds_file  # noqa: F821
technology_file = lyt_file  # noqa: F821
lef_paths = lef_files.split()  # noqa: F821
gds_paths = cell_gds.split()  # noqa: F821
allowed_empty = may_be_empty.split()  # noqa: F821

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config

# The LEF paths in the technology file count from the DEF's folder, so they
# are given whole. Macros come in as empty ghost cells, which the cells of the
# GDS files then fill.
config.lef_files = lef_paths
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# A block's own GDS holds the kit's cells again. With keep_first set, a cell
# that an earlier file defined is kept as it is, so its shapes are not
# doubled. Ghost cells from the DEF are filled either way.
read_options = pya.LoadLayoutOptions()
if globals().get("keep_first", "0") == "1":
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_paths:
    layout.read(path, read_options)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        empty.append(cell.name)
if empty:
    print(f"{len(empty)} cells have no layout, such as {sorted(empty)[0]}")
    sys.exit(1)

# Pin shapes of the block also go on the drawn datatype, so that the parent's
# wires end on metal and not on a pin marker alone.
pin_datatype = int(pin_type)  # noqa: F821
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(layout_gds)
print(f"wrote {layout_gds}: {len(gds_paths)} cell libraries, {copied} pin shapes also drawn")
