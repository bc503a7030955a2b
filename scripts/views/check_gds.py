# Layout view against the final database

import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

TOP = "wrasse_pmv"


def say(text):
    print(f"check_views: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def map_layer(name):
    for path in [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map"),
                 os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.map")]:
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[0] == name and fields[2].isdigit():
                    return int(fields[2]), path
    fail(f"no layer map of the kit names {name}")


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if os.path.isfile(path):
        for entry in tree.parse(path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if source and entry.findtext("name"):
                names[(int(source.group(1)), int(source.group(2)))] = entry.findtext("name")
    return names


if len(sys.argv) != 3:
    fail("usage: check_gds.py GDS DATABASE_FACTS")
gds, facts = sys.argv[1:]

# Read the die and macros that the database check wrote
die = None
macros = {}
with open(facts) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "die":
            die = db.DBox(*[float(value) for value in fields[1:5]])
        elif fields and fields[0] == "macro":
            macros[fields[1]] = int(fields[2])
if die is None:
    fail(f"{facts} gives no die")

# Read the layout
say(f"reading {gds}")
if not os.path.isfile(gds):
    fail(f"{gds} is missing")
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
say(f"GDS: {layout.cells()} cells, top cells {', '.join(cell.name for cell in tops)}")
if len(tops) != 1 or tops[0].name != TOP:
    fail(f"the top cell must be {TOP} alone")
top = tops[0]

# List the layers that hold shapes
names = layer_names()
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        used.append((info.layer, info.datatype))
say(f"GDS: {len(used)} layers used: " +
    ", ".join(names.get(pair, f"{pair[0]}/{pair[1]}") for pair in sorted(used)))

# Compare the top cell's box with the die
box = top.dbbox()
say(f"GDS: top cell box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
    f"die ({die.left:.3f} {die.bottom:.3f}) ({die.right:.3f} {die.top:.3f}) um")
grid = layout.dbu
if any(abs(a - b) > grid / 2 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                            (die.left, die.bottom, die.right, die.top))):
    fail("the top cell's box is not the die")

# Check that every SRAM is merged with its own layout and placed as often as
# in the database
for name, count in sorted(macros.items()):
    cell = layout.cell(name)
    if cell is None:
        fail(f"SRAM cell {name} is not in the GDS")
    shapes = sum(1 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    say(f"GDS: {name} with shapes on {shapes} layers, {cell.child_cells()} child cells, placed {placed} times")
    if shapes == 0 or cell.bbox().empty():
        fail(f"SRAM cell {name} is empty, so its layout was not merged")
    if placed != count:
        fail(f"{name} is placed {placed} times in the GDS, {count} in the database")

# Forbid TopMetal2 on every datatype, since the chip owns the layer
number, source = map_layer("TopMetal2")
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == number:
        shapes += db.Region(top.begin_shapes_rec(index)).count()
say(f"GDS: {shapes} shapes on TopMetal2 (layer {number} of {source})")
if shapes > 0:
    fail("the GDS draws on TopMetal2")
say("GDS: PASS")
