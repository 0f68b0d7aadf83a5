# ------------------------------------------------------------------
# gds_xor.py : XOR of the base layers of two layouts
# ------------------------------------------------------------------
# $PYTHON_EXE scripts/gds_xor.py --a0 A0.gds --a1 A1.gds --out DIR

import argparse
import os
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Base layers, sky130A KLayout layer properties
LAYERS = [
    # name      layer  datatype
    ("diff",    65,    20),
    ("poly",    66,    20),
    ("licon1",  66,    44),
    ("li1",     67,    20),
]

MARKER_LIMIT = 1000
REPORT_FILE  = "gds_xor.rpt"
MARKER_FILE  = "gds_xor.lyrdb"

report_lines = []
report_dir = []


def say(line=""):
    print(line, flush=True)
    report_lines.append(line)


def finish(out_dir, verdict):
    say(f"gds_xor: {verdict}")
    with open(os.path.join(out_dir, REPORT_FILE), "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


def not_compared(out_dir, reason):
    finish(out_dir, f"FAIL not compared, {reason}")


# ------------------------------------------------------------------
# Layout reading
# ------------------------------------------------------------------

def read_layout(out_dir, label, path):
    if not os.path.isfile(path):
        not_compared(out_dir, f"{label} file {path} is missing")
    if os.path.getsize(path) == 0:
        not_compared(out_dir, f"{label} file {path} is empty")

    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        not_compared(out_dir, f"{label} file {path} can't be read: {error}")

    tops = layout.top_cells()
    if len(tops) != 1:
        names = " ".join(sorted(cell.name for cell in tops)[:8])
        not_compared(out_dir, f"{label} has {len(tops)} top cells ({names})")
    top = tops[0]

    # A referenced cell that the file never defines would be compared as empty.
    ghosts = sorted(layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_ghost_cell())
    if ghosts:
        not_compared(out_dir, f"{label} has {len(ghosts)} undefined cells ({' '.join(ghosts[:8])})")

    say(f"{label:<4} {path}")
    say(f"     top {top.name}, {len(top.called_cells())} cells below, "
        f"dbu {layout.dbu:g} um, read in {time.time() - start:.1f} s")
    return layout, top


# ------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------

def add_markers(database, cell_id, name, layer, datatype, difference, dbu):
    flat = difference.dup()
    flat.flatten()
    marked = db.Region()
    for polygon in flat.each():
        if marked.count() >= MARKER_LIMIT:
            break
        marked.insert(polygon)

    category = database.create_category(name)
    category.description = (f"{name} {layer}/{datatype} XOR, {flat.count()} shapes, "
                            f"{marked.count()} marked")
    database.create_items(cell_id, category.rdb_id(), db.CplxTrans(dbu), marked)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--a1", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_dir.append(args.out)
    for stale in (REPORT_FILE, MARKER_FILE):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    start = time.time()
    layout_a0, top_a0 = read_layout(args.out, "A0", args.a0)
    layout_a1, top_a1 = read_layout(args.out, "A1", args.a1)

    # Sanity of the pair
    if top_a0.name != top_a1.name:
        not_compared(args.out, f"top cells differ, {top_a0.name} in A0 and {top_a1.name} in A1")
    if abs(layout_a0.dbu - layout_a1.dbu) > 1e-9:
        not_compared(args.out, f"database units differ, {layout_a0.dbu:g} and {layout_a1.dbu:g} um")
    dbu = layout_a0.dbu
    area_scale = dbu * dbu

    # Deep mode keeps the cell hierarchy, so the repeated standard cells and
    # the SRAM macros are worked out once per cell rather than per instance.
    store = db.DeepShapeStore()
    store.threads = args.threads

    database = rdb.ReportDatabase("gds_xor")
    database.description = f"XOR of {args.a0} and {args.a1}"
    database.original_file = args.a1
    database.top_cell_name = top_a0.name
    cell_id = database.create_cell(top_a0.name).rdb_id()

    say()
    say(f"{'layer':<8} {'gds':<6} {'A0 shapes':>10} {'A0 area um2':>14} "
        f"{'A1 shapes':>10} {'A1 area um2':>14} {'XOR shapes':>10} {'XOR area um2':>13} {'time s':>7}")

    differing = []
    unused = []
    for name, layer, datatype in LAYERS:
        layer_start = time.time()
        regions = []
        for layout, top in ((layout_a0, top_a0), (layout_a1, top_a1)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        region_a0, region_a1 = regions

        difference = region_a0 ^ region_a1
        shapes_a0 = region_a0.count()
        shapes_a1 = region_a1.count()
        shapes_xor = difference.count()
        area_a0 = region_a0.area() * area_scale
        area_a1 = region_a1.area() * area_scale
        area_xor = difference.area() * area_scale

        if shapes_a0 == 0 and shapes_a1 == 0:
            unused.append(name)
        if shapes_xor > 0:
            differing.append(name)
            add_markers(database, cell_id, name, layer, datatype, difference, dbu)
        else:
            database.create_category(name).description = f"{name} {layer}/{datatype} XOR, empty"

        say(f"{name:<8} {f'{layer}/{datatype}':<6} {shapes_a0:>10} {area_a0:>14.3f} "
            f"{shapes_a1:>10} {area_a1:>14.3f} {shapes_xor:>10} {area_xor:>13.3f} "
            f"{time.time() - layer_start:>7.1f}")
        if shapes_xor > 0:
            box = difference.bbox().to_dtype(dbu)
            say(f"         XOR within ({box.left:.3f}, {box.bottom:.3f}) to "
                f"({box.right:.3f}, {box.top:.3f}) um")

    database.save(os.path.join(args.out, MARKER_FILE))
    say()
    say(f"markers {os.path.join(args.out, MARKER_FILE)}, "
        f"{args.threads} threads, {time.time() - start:.1f} s in all")

    # Verdict
    if unused:
        not_compared(args.out, f"no shapes in either file on {' '.join(unused)}")
    if differing:
        finish(args.out, f"FAIL {len(differing)} of {len(LAYERS)} layers differ: {' '.join(differing)}")
    finish(args.out, f"PASS {len(LAYERS)} layers identical in {top_a0.name}: "
                     f"{' '.join(name for name, _, _ in LAYERS)}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        reason = f"{type(error).__name__}: {error}"
        if report_dir:
            not_compared(report_dir[0], reason)
        print(f"gds_xor: FAIL not compared, {reason}", flush=True)
        sys.exit(1)
