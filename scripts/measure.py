# ------------------------------------------------------------------
# measure.py : utilization and macro-row crossings of a layout
# ------------------------------------------------------------------
# openroad -python -exit -no_init scripts/measure.py --def D

import argparse
import sys

import layout_db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    block = layout_db.load_def(args.def_file, args.lef)
    core = layout_db.box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals, counts = layout_db.areas(block)
    print(f"layout            {args.def_file}: {len(block.getInsts())} instances")
    print(f"core              {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.0f} um2")

    # Utilization
    if core_area <= 0 or totals["macros"] == 0:
        print("measure: no core or no macros, nothing to measure")
        sys.exit(1)
    free = core_area - totals["macros"]
    print()
    print(f"{'kind':<18} {'count':>8} {'area um2':>12} {'of core':>9} {'of free':>9}")
    for kind, label in (("cells", "standard cells"), ("decap", "decap"), ("taps", "taps"),
                        ("fill", "fill"), ("macros", "macros"), ("other", "other")):
        of_free = "" if kind == "macros" else f"{100 * totals[kind] / free:8.2f}%"
        print(f"{label:<18} {counts[kind]:>8} {totals[kind]:>12.0f} {100 * totals[kind] / core_area:8.2f}% {of_free:>9}")
    print()
    utilization = 100 * (totals["cells"] + totals["macros"]) / core_area
    with_taps = 100 * (totals["cells"] + totals["decap"] + totals["taps"] + totals["macros"]) / core_area
    density = 100 * (totals["cells"] + totals["decap"] + totals["taps"]) / free
    print(f"utilization       {utilization:.2f}% (standard cells and macros over the core)")
    print(f"with taps, decap  {with_taps:.2f}%")
    print(f"cell density      {density:.2f}% of the core that macros leave free")

    # Nets across the macro rows
    rows = layout_db.row_extents(block)
    missing = [name for name in ("entry", "tag") if name not in rows]
    if missing:
        print(f"measure: macro rows missing or incomplete: {' '.join(missing)}")
        sys.exit(1)
    crossings = layout_db.crossing_counts(block, rows)
    print()
    for name in ("entry", "tag"):
        low, high, _, _ = rows[name]
        print(f"crossings/{name:<7} {crossings[name]} signal nets cross the {name} row (y {low:.1f} to {high:.1f} um)")
    print("measure: done")


main()
