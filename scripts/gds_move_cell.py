# ------------------------------------------------------------------
# gds_move_cell.py : copy of a layout with one cell moved
# ------------------------------------------------------------------
# $PYTHON_EXE scripts/gds_move_cell.py --gds IN.gds --out OUT.gds [--dx 0.46]

import argparse
import re
import sys

import klayout.db as db

BASE_LAYERS   = [("diff", 65, 20), ("poly", 66, 20), ("licon1", 66, 44), ("li1", 67, 20)]
STANDARD_CELL = re.compile(r"^sky130_fd_sc_hd__(?!fill|tap|decap|diode|conb)\w+$")


def fail(reason):
    print(f"gds_move_cell: FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dx", type=float, default=0.46)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Logic cells with shapes on every base layer
    indexes = [layout.find_layer(layer, datatype) for _, layer, datatype in BASE_LAYERS]
    if None in indexes:
        fail(f"{args.gds} lacks one of the base layers")
    candidates = {}
    for cell in layout.each_cell():
        if STANDARD_CELL.match(cell.name) and all(not cell.bbox_per_layer(i).empty() for i in indexes):
            candidates[cell.cell_index()] = cell.name

    # Only a single placement is moved, never an array.
    chosen = None
    for instance in top.each_inst():
        if instance.cell_index in candidates and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        fail(f"no single logic cell instance in {top.name}")

    name = candidates[chosen.cell_index]
    origin = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(db.DVector(args.dx, 0.0)))
    layout.write(args.out)
    print(f"gds_move_cell: moved {name} at ({origin.x:.3f}, {origin.y:.3f}) um "
          f"by {args.dx:.3f} um in x, written to {args.out}")


if __name__ == "__main__":
    main()
