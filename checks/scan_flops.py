#!/usr/bin/env python3
# usage: scan_flops.py TOP NETLIST...
# prints the numbers of scan flops and of other flops and latches under TOP,
# every copy of a module counted
import re
import sys

top, netlists = sys.argv[1], sys.argv[2:]
modules = {}
module = None
for path in netlists:
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = modules.setdefault(re.split(r"[\s(;]", words[1])[0], {})
            elif words[0] == "endmodule":
                module = None
            elif module is not None and len(words) >= 2 and re.match(r"[A-Za-z_]\w*$", words[0]) and \
                    words[0] not in ("input", "output", "inout", "wire", "assign", "reg"):
                module[words[0]] = module.get(words[0], 0) + 1


def count(name, prefixes, depth=0):
    if name not in modules or depth > 20:
        return 0
    total = 0
    for cell, number in modules[name].items():
        if cell.startswith(prefixes):
            total += number
        elif cell in modules:
            total += number * count(cell, prefixes, depth + 1)
    return total


if top not in modules:
    print(f"no module {top} in {' '.join(netlists)}", file=sys.stderr)
    sys.exit(1)
print(count(top, ("SDFH",)), count(top, ("DFF", "ASYNC_DFF", "DHL", "DLL")))
