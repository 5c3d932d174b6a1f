# Writes a copy of a block's GDS whose via cells carry the block's name.
# KLayout names the vias of a DEF VIA_<name>, and the top's merge joins
# cells of one name, so that a top via with the name of one of the block's
# vias took the block's shapes as well.
import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1

names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    sys.exit("gds_cell_prefix: cell names repeat after renaming")
if renamed == 0:
    sys.exit(f"gds_cell_prefix: no via cell in {source}")

layout.write(target)
print(f"gds_cell_prefix: {renamed} via cells renamed with {prefix}")
