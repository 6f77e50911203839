#!/usr/bin/env python3
# ============================================================================
# gds_cell_moved.py -- one standard cell moved in a copy of a GDS
# ============================================================================

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
        name = instance.cell.name
        instance.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
        break
else:
    raise SystemExit(f"no standard cell in {top_name}")
layout.write(target)
print(f"moved one {name} by 0.48 um in {target}")
