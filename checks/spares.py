#!/usr/bin/env python3
# usage: spares.py NAME DEF SHARE_PCT PATTERN STAGE_M [LEF...]
# STAGE_M is "-" at a level without a stage-M cluster, else VT:GLOB:COUNT:RADIUS_UM
import fnmatch
import math
import re
import sys

from def_cells import PHYSICAL, read_components, read_masters, read_net_pins, unescape

name, def_path, share_limit, pattern, stage_m = sys.argv[1:6]
masters = read_masters(sys.argv[6:], name)
components = read_components(def_path, masters, name)

# Instances are every component but fill, decap and taps. The tie cell of
# each spare group only holds the group's inputs, so it is no spare.
instances = [c for c in components if c[2] not in PHYSICAL]
spare_name = re.compile(pattern)
named = [c for c in instances if spare_name.match(unescape(c[0])) and not c[0].endswith("_tie")]

# A spare is free while its logic inputs stay on the nets of its group's tie
# cell (every input of a gate, the D input of a flop), and a spare tie cell
# while its output is open. A respin that takes spares leaves them named as
# spares, so a name alone does not count.
ties = {c[0] for c in instances if spare_name.match(unescape(c[0])) and c[0].endswith("_tie")}
pins = read_net_pins(def_path, {c[0] for c in named} | ties)
tie_nets = {net for tie in ties for net in pins[tie].values()}
not_inputs = {"Y", "Q", "QN", "CLK", "SI", "SE", "CON", "SN"}
def free(spare):
    if spare[1].startswith("TIE"):
        return not pins[spare[0]]
    inputs = {pin: net for pin, net in pins[spare[0]].items() if pin not in not_inputs}
    if spare[1].startswith(("SDF", "DFF")):
        inputs = {pin: net for pin, net in inputs.items() if pin == "D"}
    return bool(inputs) and all(net in tie_nets for net in inputs.values())
spares = [c for c in named if free(c)]
share = 100.0 * len(spares) / len(instances)
failed = share < float(share_limit)
text = (f"{name}: spares {share:.2f}% ({len(spares)} free of {len(named)} named {pattern}, "
        f"of {len(instances)} instances), at least {share_limit}%")
print(("FAIL " if failed else "PASS ") + text)

# cluster by the stage-M lock logic
if stage_m != "-":
    vt, glob, wanted, radius = stage_m.split(":")
    wanted, radius = int(wanted), float(radius)
    lock = [c for c in instances if fnmatch.fnmatchcase(unescape(c[0]), glob) and not spare_name.match(unescape(c[0]))]
    if not lock:
        print(f"FAIL {name}: no stage-M cells match {glob}")
        sys.exit(1)
    centre_x = sum(c[3] for c in lock) / len(lock)
    centre_y = sum(c[4] for c in lock) / len(lock)
    counts = {}
    for kind in ("AO22", "INV"):
        near = []
        for spare in spares:
            if not re.match(rf"{kind}x\w+_ASAP7_75t_{vt}$", spare[1]):
                continue
            distance = min(math.hypot(spare[3] - c[3], spare[4] - c[4]) for c in lock)
            if distance <= radius:
                near.append(spare)
        counts[kind] = len(near)
    ok = all(count >= wanted for count in counts.values())
    text = (f"{name}: stage-M cluster {counts['AO22']} AO22 and {counts['INV']} inverters of {vt}VT within "
            f"{radius:g} um of the {len(lock)} cells of {glob} (centre {centre_x:.1f} {centre_y:.1f} um), at least {wanted} each")
    print(("PASS " if ok else "FAIL ") + text)
    failed = failed or not ok

sys.exit(1 if failed else 0)
