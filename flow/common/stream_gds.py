# GDS of a routed DEF with the cells' and macros' layouts, run as:
# klayout -b -r flow/common/stream_gds.py -rd design=TOP -rd routed=X.def -rd lefs="A.lef B.lef"
#     -rd gds="A.gds B.gds" -rd tech=X.lyt -rd map=X.map -rd output=X.gds
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given absolute here. The .lyt would look for them beside the DEF,
# and a LEF it misses drops its vias with a warning only.
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(routed, options)
top_index = layout.cell(design).cell_index()

# The DEF reader makes empty cells from the LEF outlines: clear them and take the
# real layouts from the GDS files, keeping the via cells.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(output)
print(f"[INFO] wrote {output}, {errors} errors")
sys.exit(1 if errors else 0)
