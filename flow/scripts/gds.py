import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
macros = os.environ.get("MACROS", "").split()
in_def = os.environ["DEF"]
out_gds = os.environ["GDS"]

# The memories of the kit have views for timing and placement only, so they
# stay empty cells, black boxes to the checks.
black_boxes = re.compile(r"^fake(ram|regfile)_")

tags = ("L", "R", "SL")
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in macros]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in tags]

# The kit's layer map, with every LEF named by its full path: the map's own
# paths count from the folder of the DEF.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{in_def} has no cell {top}")

# cells from the kit's GDS in place of their LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = []
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not black_boxes.match(cell.name):
        errors.append(f"{cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is placed nowhere")
for error in errors:
    print(error)
if errors:
    sys.exit(f"{len(errors)} faults in the merge")

merged.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in merged.each_cell())} cells, dbu {merged.dbu}")
