#!/usr/bin/env python3
# usage: gds_variant.py IN_GDS OUT_GDS TOP moved-cell|metal-shape
import re
import sys

import klayout.db as db

source, target, top_name, change = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    print(f"FAIL gds_variant.py: no cell {top_name} in {source}")
    sys.exit(1)

# one standard cell one placement site (54 nm) to the right
if change == "moved-cell":
    cells = [inst for inst in top.each_inst() if re.fullmatch(r".*_ASAP7_75t_(R|L|SL)", inst.cell.name)]
    if not cells:
        print(f"FAIL gds_variant.py: no standard cell placed in {top_name}")
        sys.exit(1)
    inst = cells[len(cells) // 2]
    print(f"moved {inst.cell.name} at {inst.dcplx_trans} by 0.054 um")
    inst.transform(db.DTrans(0.054, 0.0))

# a short M4 piece at the centre of the top cell
elif change == "metal-shape":
    centre = top.dbbox().center()
    piece = db.DBox(centre.x - 0.5, centre.y - 0.012, centre.x + 0.5, centre.y + 0.012)
    top.shapes(layout.layer(40, 0)).insert(piece)
    print(f"added M4 box {piece} to {top_name}")

else:
    print(f"FAIL gds_variant.py: unknown change {change}")
    sys.exit(1)

layout.write(target)
