"""Give a partition's via cells names of their own in its GDS.

Usage: python3 unique_gds_cells.py GDS PREFIX

Each level's GDS defines its power-grid vias as cells named after their
shape (VIA_VIA56_4_2_66_58 and so on), and the same name can stand for a
different via in another level. The top's merge then joins the two
definitions into one cell, and a partition in the top's GDS is no longer
drawn as in its own GDS. Every cell whose name starts with VIA_ is renamed
PREFIX_VIA_..., in place. The cells of the kit and the macros keep their
names.
"""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit(__doc__)
path, prefix = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = prefix + "_" + cell.name
        renamed += 1
if not renamed:
    sys.exit("unique_gds_cells: no VIA_ cell in " + path)
layout.write(path)
print("unique_gds_cells: %d via cells of %s renamed with %s_" % (renamed, path, prefix))
