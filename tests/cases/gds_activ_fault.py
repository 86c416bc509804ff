#!/usr/bin/env python3
"""A copy of a GDS with one Activ shape widened, for the layer XOR to catch"""

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
activ = layout.find_layer(kdb.LayerInfo(1, 0))
if activ is None:
    sys.exit(f"gds_activ_fault: {source} has no Activ shapes")

# The first Activ shape under the top cell, drawn again 0.2 um wider on every side in the top cell itself, so
# that only this one placement changes
shapes = top.begin_shapes_rec(activ)
if shapes.at_end():
    sys.exit(f"gds_activ_fault: {source} has no Activ shapes")
polygon = shapes.shape().polygon.transformed(shapes.trans())
shapes = None
top.shapes(activ).insert(polygon.sized(int(round(0.2 / layout.dbu))))
box = polygon.bbox()
print(f"gds_activ_fault: Activ shape at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um widened")
layout.write(target)
