# ============================================================================
# pin_metal.py : pin shapes copied onto drawn metal in the slice GDS
# ============================================================================

# The merge draws pins on the pin datatype only, and where the router's wire
# ends inside a pin the outer part of it carries no metal. The top's wires
# meet the slice at that outer edge, so every pin shape of the top cell is
# copied onto its layer's drawn datatype.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
pin_datatype = 251
metals = (19, 20, 30, 40, 50, 60, 70, 80, 90)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for number in metals:
    pin = layout.find_layer(number, pin_datatype)
    if pin is None:
        continue
    drawn = layout.layer(number, 0)
    shapes = db.Region(top.shapes(pin))
    bare = shapes - db.Region(top.begin_shapes_rec(drawn))
    if not bare.is_empty():
        top.shapes(drawn).insert(shapes)
        copied += shapes.count()

layout.write(target)
print(f"pin_metal: {copied} pin shapes copied onto drawn metal")
