import os
import re
import sys
import tempfile

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
in_def = os.environ["DEF"]
out_gds = os.environ["GDS"]
partition_lefs = os.environ["PARTITION_LEFS"].split()
partition_gds = os.environ["PARTITION_GDS"].split()

# The memories inside the stripes have views for timing and placement only,
# so they stay empty cells, black boxes to the checks.
black_boxes = re.compile(r"^fake(ram|regfile)_")

tags = ("L", "R", "SL")
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
lef_files += [os.path.abspath(path) for path in partition_lefs]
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


def shapes_of(cell):
    owner = cell.layout()
    found = set()
    for layer in owner.layer_indexes():
        info = owner.get_info(layer)
        for shape in cell.shapes(layer).each():
            found.add((info.layer, info.datatype, str(shape)))
    return found


# Cells from the kit's GDS and the partitions' own layouts in place of their
# LEF outlines. Vias of the top stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# A partition's GDS holds the kit's cells as well, which are already in, and
# vias of its own. A via that has the name of another with other shapes is
# renamed after its partition, so that the merge adds nothing to the other.
kit_cells = {cell.name for cell in layout.each_cell()} - {top}
scratch = tempfile.TemporaryDirectory()
for path in partition_gds:
    partition = db.Layout()
    partition.read(path)
    if abs(partition.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path} has a database unit of {partition.dbu}, the top {layout.dbu}")
    tops = [cell.name for cell in partition.top_cells()]
    if len(tops) != 1 or layout.cell(tops[0]) is None:
        sys.exit(f"{path} has the top cells {tops}, which the DEF does not place")
    for cell in list(partition.each_cell()):
        if cell.name == tops[0] or black_boxes.match(cell.name):
            continue
        known = layout.cell(cell.name)
        if known is None:
            continue
        if cell.name in kit_cells and not cell.name.startswith("VIA"):
            cell.clear()
        elif shapes_of(cell) == shapes_of(known):
            cell.clear()
        else:
            cell.name = f"{tops[0]}_{cell.name}"
            print(f"{path}: via {cell.name} renamed")
    copy = os.path.join(scratch.name, os.path.basename(os.path.dirname(path)) + ".gds")
    partition.write(copy)
    layout.read(copy)
    print(f"{path}: {tops[0]} merged")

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
