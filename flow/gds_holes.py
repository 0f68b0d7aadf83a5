# ------------------------------------------------------------------
# gds_holes.py : fill metal holes below the minimum hole area
# ------------------------------------------------------------------
# python gds_holes.py IN.gds OUT.gds

import sys

import klayout.db as db

# The router does not apply the kit's minimum hole areas, and one met4
# hole of 0.095 um2 failed DRC in run signoff-s2. A hole lies inside one
# net's metal, so filling it changes no connection. Holes over the SRAM
# macros are the kit's own and are left alone.
MIN_HOLE_UM2 = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2)}
DRAWING = 20

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

macros = db.Region()
for instance in top.each_inst():
    if "sram" in instance.cell.name:
        macros.insert(instance.bbox())

filled = 0
for name, (number, limit) in MIN_HOLE_UM2.items():
    index = layout.find_layer(number, DRAWING)
    if index is None:
        sys.exit(f"{source}: no {name} drawing layer")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    small = db.Region()
    for hole in metal.holes().each():
        if hole.area() * dbu * dbu < limit:
            small.insert(hole)
    small = small.outside(macros)
    for hole in small.each():
        box = hole.bbox()
        print(f"{name}: hole of {hole.area() * dbu * dbu:.3f} um2 filled at "
              f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    top.shapes(index).insert(small)
    filled += small.count()

layout.write(target)
print(f"{target}: {filled} holes filled")
