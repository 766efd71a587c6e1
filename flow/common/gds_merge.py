# merge of the routed DEF with the cells' layouts, in KLayout: klayout -zz -rd
# tech=LYT -rd def_file=DEF -rd lefs="..." -rd gds="..." -rd top=NAME -rd empty=REGEX
# -rd out=GDS [-rd blocks="..."] -r flow/common/gds_merge.py
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# absolute LEF paths, since relative ones are taken from the DEF's folder, and a
# DEF read without its LEFs loses its vias with only a warning
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# the LEF views of the cells make way for their layouts; the vias that the DEF
# reader makes stay
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# a hardened block's own GDS fills its cell; the kit cells in it are already
# here, and its vias are renamed, since the DEF reader names vias alike
# whatever their size
for path in blocks.split() if "blocks" in globals() else []:
    block = pya.Layout()
    block.read(path)
    top_cells = [cell for cell in block.top_cells() if cell.name in [c.name for c in layout.each_cell()]]
    if len(top_cells) != 1:
        print(f"gds_merge: {path} has no one top cell that the design places")
        sys.exit(1)
    prefix = top_cells[0].name + "_"
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = prefix + cell.name
        elif cell.cell_index() != top_cells[0].cell_index() and layout.has_cell(cell.name):
            cell.clear()
    staged = out + ".block.gds"
    block.write(staged)
    layout.read(staged)
    os.remove(staged)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)

errors = 0
allowed = re.compile(empty) if empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds_merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is not placed")
        errors += 1

merged.write(out)
print(f"gds_merge: wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
