#!/usr/bin/env python3
"""GDS with one M3 shape added where no M3 lies, which the mask list must report as the only changed mask."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from mask_diff import MaskError, layer_names, read_gds  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
args = parser.parse_args()

try:
    named, _ = layer_names(args.platform)
    layout, top = read_gds(args.gds)
except MaskError as error:
    sys.exit(f"gds_shape_added.py: {error}")
metal = next((key for key, name in named.items() if name == "M3"), None)
if metal is None:
    sys.exit("gds_shape_added.py: the layer map names no M3")
layer = layout.find_layer(*metal)
if layer is None:
    sys.exit(f"gds_shape_added.py: no M3 in {args.gds}")

# Find a free spot, 2 um by 0.072 um, stepping up from the lower left corner of the die
width, height = round(2.0 / layout.dbu), round(0.072 / layout.dbu)
die = top.bbox()
region = db.Region(top.begin_shapes_rec(layer))
for step in range(200):
    box = db.Box(die.left + round(1.0 / layout.dbu), die.bottom + round((1.0 + 0.5 * step) / layout.dbu), 0, 0)
    box = db.Box(box.left, box.bottom, box.left + width, box.bottom + height)
    if region.interacting(db.Region(box.enlarged(round(0.1 / layout.dbu)))).is_empty():
        break
else:
    sys.exit("gds_shape_added.py: no free spot for the M3 shape")

# Add it to the top cell and write the copy
top.shapes(layer).insert(box)
layout.write(args.out)
area = box.area() * layout.dbu ** 2
with open(args.out + ".area", "w") as note:
    note.write(f"{area:.6f}\n")
print(f"gds_shape_added.py: added M3 ({metal[0]}/{metal[1]}) box {box.to_dtype(layout.dbu)} um, {area:.6f} um2, "
      f"in {args.out}")
