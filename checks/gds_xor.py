#!/usr/bin/env python3
# usage: gds_xor.py A0_GDS B0_GDS TOP LAYER_MAP REPORT [--abstract REGEX] [--mode deep|tiles] [--tile UM] [--threads N]
import argparse
import collections
import os
import re
import sys
import time
import traceback

import klayout.db as db

# device layers of the asap7_TechLib layer map of the ASAP7 PDK (name, purpose, stream, datatype, drawn by the standard cells)
DEVICE_LAYERS = [
    ("well", "drawing", 1, 0, True),
    ("fin", "drawing", 2, 0, True),
    ("Gate", "drawing", 7, 0, True),
    ("Dummy", "drawing", 8, 0, False),
    ("GCut", "drawing", 10, 0, True),
    ("Active", "drawing", 11, 0, True),
    ("Nselect", "drawing", 12, 0, True),
    ("Pselect", "drawing", 13, 0, True),
    ("LIG", "drawing", 16, 0, True),
    ("LISD", "drawing", 17, 0, True),
    ("SDT", "drawing", 88, 0, True),
    ("SLVT", "drawing", 97, 0, True),
    ("LVT", "drawing", 98, 0, True),
    ("SRAMDRC", "drawing", 99, 0, False),
    ("SRAMVT", "drawing", 110, 0, False),
    ("Gate", "net", 7, 3, False),
    ("LIG", "net", 16, 3, False),
    ("LISD", "net", 17, 3, False),
    ("LIG", "blockage", 16, 4, False),
    ("LISD", "blockage", 17, 4, False),
    ("SDT", "blockage", 88, 4, False),
]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        print(f"FAIL gds_xor.py: {message}")
        sys.exit(1)


parser = Parser()
parser.add_argument("a0")
parser.add_argument("b0")
parser.add_argument("top")
parser.add_argument("layer_map")
parser.add_argument("report")
parser.add_argument("--abstract", default="fakeram.*")
parser.add_argument("--mode", choices=("deep", "tiles"), default="deep")
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()

lines = []
failures = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def write_report():
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")


def stop(text):
    say(f"FAIL {args.top}: {text}")
    write_report()
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    say(f"FAIL {args.top}: {kind.__name__}: {value}")
    write_report()


sys.excepthook = crash


# Pin and label datatypes of a metal or via hold the ports and net names of
# its wiring, so they are compared and counted with that metal or via and
# never fail the check. Texts are compared by string and position. The
# standard cells write their pin names on the pin datatypes of well, P_SUB
# and M1. V0 counts as a via by its name.
def layer_class(name, purpose):
    if re.fullmatch(r"M\d+", name):
        return "metal"
    if re.fullmatch(r"V\d+", name):
        return "via"
    if purpose in ("pin", "label") or name in ("BOUNDARY", "TEXT"):
        return purpose if purpose in ("pin", "label") else name.lower()
    return "device"


def read_map(path):
    entries = []
    with open(path) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            try:
                entries.append((words[0], words[1], int(words[2]), int(words[3])))
            except ValueError:
                stop(f"unreadable line in the layer map: {line.strip()}")
    if not entries:
        stop(f"no layers in the layer map {path}")
    return entries


def read_layout(path, label):
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"{label} GDS {path} unread: {error}")
    cell = layout.cell(args.top)
    if cell is None:
        stop(f"{label} GDS {path} has no cell {args.top}")
    say(f"read {label} {path} in {time.time() - started:.1f} s, {layout.cells()} cells")
    others = [top.name for top in layout.top_cells() if top.name != args.top]
    if others:
        say(f"note {label}: top cells besides {args.top} are left out: {' '.join(sorted(others))}")
    return layout, cell


# The kit has no layout for the SRAM macros, which the flow streams as empty
# cells. Empty cells are allowed only for such abstracts, and the XOR cannot
# see inside them, so their placements are compared instead.
def leaf_cells(layout, top, label, abstract):
    called = [layout.cell(index) for index in top.called_cells()] + [top]
    empty = sorted(cell.name for cell in called if cell.is_empty())
    bad = [name for name in empty if not abstract.fullmatch(name)]
    if bad:
        failures.append(f"{label} has empty cells, so a library GDS was not merged: {' '.join(bad)}")
    placements = collections.Counter()
    targets = [layout.cell(name).cell_index() for name in empty if abstract.fullmatch(name)]
    if targets:
        walk = top.begin_instances_rec()
        walk.targets = targets
        while not walk.at_end():
            trans = walk.trans() * walk.inst_trans()
            placements[(walk.inst_cell().name, str(trans))] += 1
            walk.next()
    return [name for name in empty if abstract.fullmatch(name)], placements


def used_layers(layout, top):
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    used = {}
    texts = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in cells):
            used[(info.layer, info.datatype)] = index
        if any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in cells):
            texts.add((info.layer, info.datatype))
    return used, texts


def instance_tree(layout, top):
    tree = {}
    for cell in [layout.cell(index) for index in top.called_cells()] + [top]:
        tree[cell.name] = sorted((inst.cell.name, str(inst.dcplx_trans), str(inst.da), str(inst.db), inst.na, inst.nb)
                                 for inst in cell.each_inst())
    return tree


def local_texts(layout, top, index):
    texts = {}
    for cell in [layout.cell(number) for number in top.called_cells()] + [top]:
        found = sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))
        if found:
            texts[cell.name] = found
    return texts


# Texts are flattened only for a layer whose cells or placements differ,
# because the library cells carry millions of pin names at the top.
def text_difference(key):
    if same_tree:
        local_a = local_texts(layout_a, top_a, used_a[key]) if key in texts_in_a else {}
        local_b = local_texts(layout_b, top_b, used_b[key]) if key in texts_in_b else {}
        if local_a == local_b:
            return 0
    texts_a = flat_texts(layout_a, top_a, used_a[key]) if key in texts_in_a else collections.Counter()
    texts_b = flat_texts(layout_b, top_b, used_b[key]) if key in texts_in_b else collections.Counter()
    return sum(((texts_a - texts_b) + (texts_b - texts_a)).values())


def flat_texts(layout, top, index):
    texts = collections.Counter()
    walk = layout.begin_shapes(top, index)
    walk.shape_flags = db.Shapes.STexts
    while not walk.at_end():
        text = walk.shape().text.transformed(walk.trans())
        texts[(text.string, text.x, text.y)] += 1
        walk.next()
    return texts


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.count = 0
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.add(region)

    def add(self, region):
        if region.is_empty():
            return
        self.count += region.count()
        self.area += region.area()
        self.box += region.bbox()


entries = read_map(args.layer_map)
classes = {}
names = {}
for name, purpose, layer, datatype in entries:
    kind = layer_class(name, purpose)
    key = (layer, datatype)
    if classes.get(key) != "device":
        classes[key] = kind
    names.setdefault(key, f"{name}.{purpose}")

# the map must hold exactly the device layers written above
listed = {(name, purpose, layer, datatype) for name, purpose, layer, datatype, _ in DEVICE_LAYERS}
found = {entry for entry in entries if layer_class(entry[0], entry[1]) == "device"}
if listed != found:
    extra = " ".join(f"{n}.{p} {l}/{d}" for n, p, l, d in sorted(found - listed))
    missing = " ".join(f"{n}.{p} {l}/{d}" for n, p, l, d in sorted(listed - found))
    stop(f"layer map {args.layer_map} does not match the device layer list (new: {extra or 'none'}, "
         f"missing: {missing or 'none'})")

started = time.time()
abstract = re.compile(args.abstract)
layout_a, top_a = read_layout(args.a0, "A0")
layout_b, top_b = read_layout(args.b0, "B0")
if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
    stop(f"database units differ: A0 {layout_a.dbu} um, B0 {layout_b.dbu} um")
dbu = layout_a.dbu

# abstract cells
abstract_a, placed_a = leaf_cells(layout_a, top_a, "A0", abstract)
abstract_b, placed_b = leaf_cells(layout_b, top_b, "B0", abstract)
if abstract_a or abstract_b:
    say(f"abstract cells, compared by placement only: {' '.join(sorted(set(abstract_a) | set(abstract_b)))} "
        f"({sum(placed_a.values())} placed in A0, {sum(placed_b.values())} in B0)")
moved = (placed_a - placed_b) + (placed_b - placed_a)
if set(abstract_a) != set(abstract_b) or moved:
    failures.append(f"abstract cells differ in {sum(moved.values())} placements, "
                    f"first {sorted(moved)[0] if moved else 'none'}")

# every layer of either file, and every device layer of the map
used_a, texts_in_a = used_layers(layout_a, top_a)
used_b, texts_in_b = used_layers(layout_b, top_b)
keys = sorted(set(used_a) | set(used_b) | {(l, d) for _, _, l, d, _ in DEVICE_LAYERS})
required = {(l, d) for _, _, l, d, drawn in DEVICE_LAYERS if drawn}


# Deep mode works on the cell hierarchy and is the quicker when both files
# share the cell library. Tiles flatten every layer on all threads, take
# about 2.5 times as long on the top and serve as a cross-check.
def xor_deep(compared):
    store = db.DeepShapeStore()
    store.threads = args.threads
    results = {}
    for key, index_a, index_b in compared:
        region_a = db.Region(layout_a.begin_shapes(top_a, index_a), store)
        region_b = db.Region(layout_b.begin_shapes(top_b, index_b), store)
        results[key] = Difference()
        results[key].add(region_a ^ region_b)
        del region_a, region_b
    return results


def xor_tiles(compared):
    processor = db.TilingProcessor()
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.dbu = dbu
    results = {}
    script = []
    for number, (key, index_a, index_b) in enumerate(compared):
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        results[key] = Difference()
        processor.output(f"o{number}", results[key])
        script.append(f"_output(o{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.queue(";\n".join(script))
    processor.execute("GDS XOR")
    return results


# XOR of every layer that either file uses
compared = [(key, used_a.get(key, layout_a.layer(*key)), used_b.get(key, layout_b.layer(*key)))
            for key in keys if key in used_a or key in used_b]
xor_started = time.time()
if args.mode == "deep":
    receivers = xor_deep(compared)
    way = "in deep mode"
else:
    receivers = xor_tiles(compared)
    way = f"in {args.tile:g} um tiles"
say(f"XOR of {len(receivers)} layers {way} on {args.threads} threads in {time.time() - xor_started:.1f} s")

same_tree = instance_tree(layout_a, top_a) == instance_tree(layout_b, top_b)

# one line a layer
# Layers outside the map, such as the die area and the placement blockages
# and regions of the flow's stream, are listed but never fail the check.
say(f"{'layer':<16} {'gds':>7}  {'class':<8} {'shapes':>8} {'area um2':>12} {'texts':>6}")
differing = collections.Counter()
for key in keys:
    kind = classes.get(key, "unmapped")
    name = names.get(key, "-")
    gds = f"{key[0]}/{key[1]}"
    if key not in receivers:
        if key in required:
            failures.append(f"device layer {name} {gds} is missing from both files")
        say(f"{name:<16} {gds:>7}  {kind:<8} {'absent':>8}")
        continue
    text_count = text_difference(key)
    result = receivers[key]
    area = result.area * dbu * dbu
    say(f"{name:<16} {gds:>7}  {kind:<8} {result.count:>8} {area:>12.4f} {text_count:>6}")
    if result.count or text_count:
        differing[kind] += 1
        if kind == "device":
            where = result.box.to_dtype(dbu) if result.count else "texts only"
            failures.append(f"device layer {name} {gds} differs in {result.count} shapes ({area:.4f} um2) "
                            f"within {where}")

say(f"run time {time.time() - started:.1f} s")
if failures:
    for failure in failures:
        say(f"FAIL {args.top}: {failure}")
    write_report()
    sys.exit(1)
others = ", ".join(f"{count} {kind}" for kind, count in sorted(differing.items()) if kind not in ("metal", "via"))
say(f"PASS {args.top}: no device layer differs between A0 and B0, {differing['metal']} metal and "
    f"{differing['via']} via layers differ" + (f" (and {others} layers)" if others else ""))
write_report()
