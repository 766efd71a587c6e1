# merge of the routed DEF with the cells' layouts, in KLayout: klayout -zz -rd
# tech=LYT -rd def_file=DEF -rd lefs="..." -rd gds="..." -rd top=NAME -rd empty=REGEX
# -rd out=GDS -r flow/common/gds_merge.py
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
