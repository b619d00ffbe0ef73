"""GDS of a routed level: stream_gds.py DEF GDS TOP LEF... -- CELL_GDS..."""
import os
import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file, top_name, *lef_files = arguments[:split]
cell_files = arguments[split + 1:]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout")

# The kit's layer map, with this level's LEFs given by full path. Relative LEF paths
# would count from the DEF's folder, and a missing LEF costs the vias with only a warning.
with open(os.path.join(kit, "asap7.lyt")) as stream:
    technology = db.Technology.technology_from_xml(stream.read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells from the DEF are outlines only. Their layout comes from the kit's GDS and the
# partitions' own, which replace them whole, so that a partition's copy of a kit cell
# is not laid over the kit's.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for cell_file in cell_files:
    layout.read(cell_file, merge)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# Kit macros without layout stay empty. Any other empty cell is an error.
allowed = re.compile(r"^fake")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
result.write(gds_file)
print(f"stream_gds: wrote {gds_file}, {result.cells()} cells")
sys.exit(1 if errors else 0)
