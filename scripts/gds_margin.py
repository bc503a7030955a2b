"""Margin between the outline and the device, well and Metal1 shapes of a GDS"""

import sys

import klayout.db as db

# Layers as the kit's map numbers them
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "pSD": (14, 0), "NWell": (31, 0)}

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
outline = top.dbbox()
print(f"gds_margin: {top.name}, outline {outline}")

# Print each layer's margin to each edge, and the smallest
smallest = None
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"gds_margin: FAIL, no {name} layer in {sys.argv[1]}")
    box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    margins = {"west": box.left - outline.left, "south": box.bottom - outline.bottom,
               "east": outline.right - box.right, "north": outline.top - box.top}
    print("gds_margin: " + name + " " + ", ".join(f"{edge} {value:.2f}" for edge, value in margins.items()) + " um")
    edge = min(margins, key=margins.get)
    if smallest is None or margins[edge] < smallest[0]:
        smallest = (margins[edge], name, edge)
print(f"gds_margin: nearest shape {smallest[1]}, {smallest[0]:.2f} um from the {smallest[2]} edge")
