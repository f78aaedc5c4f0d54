# -----------------------------------------------------------------------------
# gds.py : stream a routed DEF to GDS with the kit cells
# -----------------------------------------------------------------------------

# Run as: klayout -zz -rd design=NAME -rd def_file=DEF -rd lef_files="..."
#   -rd gds_files="..." -rd block_gds="..." -rd allow_empty=REGEX
#   -rd out_file=GDS -r flow/gds.py
# Cells stay instances of the kit's own layouts. A hardened block keeps its
# own top cell, and its via and other private cells get the block's name as
# a prefix, so that they can't merge with same-named cells of this level.
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
errors = []

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF holds no cell {design}")

# The DEF reader draws each cell from its LEF. Those drawings give way to
# the kit's layouts, except for the vias, which the DEF itself defines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# =============================================================================
# Hardened blocks
# =============================================================================

allowed = re.compile(allow_empty) if allow_empty else None

# Kit cells and the empty macro abstracts keep their names, and the kit's
# layouts already read serve them.
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if layout.has_cell(cell.name):
            cell.clear()
        elif not (allowed and cell.is_empty() and allowed.fullmatch(cell.name)):
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = os.path.join(os.path.dirname(os.path.abspath(out_file)), f"{block_top.name}_renamed.gds")
    block.write(renamed)
    layout.read(renamed)

# =============================================================================
# Checks and output
# =============================================================================

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: no layout in the kit, kept as its LEF abstract")
        else:
            errors.append(f"cell {cell.name} has no layout")
for cell in output.top_cells():
    if cell.cell_index() != output_top.cell_index():
        errors.append(f"cell {cell.name} is placed nowhere")

for message in errors:
    print(f"error: {message}")
if errors:
    sys.exit(1)

output.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in output.each_cell())} cells")
