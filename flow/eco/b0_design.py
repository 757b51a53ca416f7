# B0 design of a level from its A0 one: the RTL of a patched copy, and every
# bench run with the plusargs that expect its changes
import json
import sys

source, patched, target, expect = sys.argv[1:5]

with open(source) as handle:
    design = json.load(handle)

def moved(path):
    if not path.startswith("rtl/"):
        raise SystemExit(f"{source}: {path} is not in rtl/")
    return f"{patched}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) if path.startswith("rtl") else path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) if path.startswith("rtl/") else path for path in bench["files"]]
bench["plusargs"] = [f"{run} {expect}" for run in bench["plusargs"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
