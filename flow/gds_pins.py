# ------------------------------------------------------------------
# gds_pins.py : pin shapes onto the drawing datatype
# ------------------------------------------------------------------
# python gds_pins.py IN.gds OUT.gds

import sys

import klayout.db as db

# The flow writes pin shapes on the pin datatype (16) only. The DRC and
# LVS decks read the drawing datatype (20), where the top's wires would
# otherwise stop short of the pins.
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for name, number in LAYERS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    region = db.Region(top.shapes(pin_layer))
    top.shapes(drawing_layer).insert(region)
    copied += region.count()
    print(f"{name}: {region.count()} pin shapes copied")

if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype {PIN}")
layout.write(target)
print(f"{target}: {copied} pin shapes on datatype {DRAWING}")
