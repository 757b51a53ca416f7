#!/usr/bin/env python3
# usage: slvt.py NAME DEF LIMIT_PCT [LEF...]
import sys

from def_cells import PHYSICAL, read_components, read_masters

name, def_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
masters = read_masters(sys.argv[4:], name)
components = read_components(def_path, masters, name)

# Fill, decap and tap cells carry no logic and their number follows the free
# area, so they are left out of both counts. Spares are counted: they are
# logic cells of the layout, and the stage-M cluster is itself SLVT.
cells = [c for c in components if c[2].startswith("CORE") and c[2] not in PHYSICAL]
physical = [c for c in components if c[2] in PHYSICAL]
slvt = [c for c in cells if c[1].endswith("_ASAP7_75t_SL")]
spares = [c for c in cells if c[0].startswith("spare_")]
if not cells:
    print(f"FAIL {name}: no standard cells in {def_path}")
    sys.exit(1)

share = 100.0 * len(slvt) / len(cells)
text = (f"{name}: SLVT {share:.2f}% ({len(slvt)} of {len(cells)} standard cells, "
        f"{len(spares)} spares counted, {len(physical)} fill, decap and tap cells left out), limit {limit:g}%")
print(("PASS " if share <= limit else "FAIL ") + text)
