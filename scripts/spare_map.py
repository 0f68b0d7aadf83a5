# ------------------------------------------------------------------
# spare_map.py : spare cell map and spread of a layout
# ------------------------------------------------------------------
# openroad -python -exit -no_init scripts/spare_map.py --def D --out DIR

import argparse
import csv
import math
import os
import re
import sys

import layout_db

SPARE_AREA_PCT  = 2.0
SPARE_CLOCK     = "clk"
SCAN_CHAINS     = 8
GRIDS           = (4, 6)
SPREAD_GRID     = 4
SPREAD_FREE_PCT = 25.0
SAMPLE_STEP_UM  = 10.0
TILE            = re.compile(r"^spare_(\d+|v)_(\d+)_\d+$")
DEF_ORIENT      = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                   "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}

failures = []
summary = []


def report(ok, name, detail):
    line = f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}"
    print(line)
    summary.append(line)
    if not ok:
        failures.append(name)


def note(name, detail):
    line = f"INFO  {name:<16} {detail}"
    print(line)
    summary.append(line)


def natural_order(inst):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", layout_db.plain(inst.getName()))]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# ------------------------------------------------------------------
# Spread over the core
# ------------------------------------------------------------------

def grid_counts(core, macro_boxes, tiles, size):
    """Tiles in each cell of a size x size grid over the core, with the
    share of each cell that macros leave free."""
    width = (core[2] - core[0]) / size
    height = (core[3] - core[1]) / size
    cells = []
    for j in range(size):
        for i in range(size):
            box = (core[0] + i * width, core[1] + j * height,
                   core[0] + (i + 1) * width, core[1] + (j + 1) * height)
            taken = sum(overlap(box, m) for m in macro_boxes)
            free = max(0.0, 100.0 * (1 - taken / (width * height)))
            count = sum(1 for x, y in tiles if box[0] <= x < box[2] and box[1] <= y < box[3])
            cells.append((i, j, count, free))
    return cells


def largest_gap(core, macro_boxes, tiles):
    """The point of the free core farthest from any tile, on a sampling grid."""
    worst = (0.0, None)
    y = core[1] + SAMPLE_STEP_UM / 2
    while y < core[3]:
        x = core[0] + SAMPLE_STEP_UM / 2
        while x < core[2]:
            if not any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macro_boxes):
                nearest = min(math.hypot(x - tx, y - ty) for tx, ty in tiles)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
            x += SAMPLE_STEP_UM
        y += SAMPLE_STEP_UM
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
    os.makedirs(args.out, exist_ok=True)

    block = layout_db.load_def(args.def_file, args.lef)
    core = layout_db.box_um(block, block.getCoreArea())
    macro_boxes = [layout_db.box_um(block, inst.getBBox()) for inst in layout_db.find_macros(block).values()]
    note("layout", f"{args.def_file}: {len(block.getInsts())} instances")

    spares = [inst for inst in block.getInsts() if layout_db.plain(inst.getName()).startswith("spare_")]
    totals, _ = layout_db.areas(block)

    # Tiles and area
    tiles = {}
    for inst in spares:
        match = TILE.match(layout_db.plain(inst.getName()))
        key = match.group(1, 2) if match else (layout_db.plain(inst.getName()),)
        tiles.setdefault(key, []).append(inst)
    centres = []
    for insts in tiles.values():
        boxes = [layout_db.box_um(block, inst.getBBox()) for inst in insts]
        centres.append((sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes),
                        sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)))
    spare_area = sum(layout_db.um(block, i.getMaster().getWidth()) * layout_db.um(block, i.getMaster().getHeight())
                     for i in spares)
    share = 100.0 * spare_area / totals["cells"] if totals["cells"] else 0.0
    report(bool(spares), "spares/count", f"{len(tiles)} tiles, {len(spares)} cells")
    report(share >= SPARE_AREA_PCT, "spares/area",
           f"{spare_area:.0f} um2, {share:.2f}% of {totals['cells']:.0f} um2 of standard cells "
           f"(fill, taps and decap excluded), at least {SPARE_AREA_PCT:g}%")

    # Spread
    for size in GRIDS:
        cells = grid_counts(core, macro_boxes, centres, size)
        counts = [c[2] for c in cells]
        empty = [f"({i},{j}) {free:.0f}% free" for i, j, count, free in cells if count == 0]
        note(f"spread/{size}x{size}", f"{min(counts)} to {max(counts)} tiles a grid cell"
             + (f", {len(empty)} empty: {' '.join(empty[:8])}" + (" ..." if len(empty) > 8 else "") if empty else ""))
        if size == SPREAD_GRID:
            bare = [f"({i},{j})" for i, j, count, free in cells if count == 0 and free >= SPREAD_FREE_PCT]
            report(not bare and bool(centres), "spares/spread",
                   f"every {size}x{size} grid cell with {SPREAD_FREE_PCT:g}% or more free of macros holds a tile"
                   if not bare else f"no tile in {size}x{size} grid cells {' '.join(bare)}")
    if centres:
        gap, where = largest_gap(core, macro_boxes, centres)
        note("spread/gap", f"{gap:.0f} um from the nearest tile centre at worst, at ({where[0]:.0f}, {where[1]:.0f}) um"
             if where else "no free core")

    # Spare flops on the clock and the chains
    connections = layout_db.graph(block)
    position = {}
    for chain in range(SCAN_CHAINS):
        if "scan_in" not in connections.module.ports:
            break
        elements, _ = connections.trace_chain(chain)
        flops = [inst for kind, inst, _, _ in elements if kind == "flop"]
        position.update({inst: (chain, k) for k, inst in enumerate(flops)})
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    domains = {inst.getName(): connections.clock_domain(layout_db.plain(inst.getName())) for inst in flops}
    on_clock = [inst for inst in flops if domains[inst.getName()] == SPARE_CLOCK]
    chained = [inst for inst in flops if layout_db.plain(inst.getName()) in position]
    report(bool(flops) and len(on_clock) == len(flops) and len(chained) == len(flops), "spares/flops",
           f"{len(flops)} spare flops, {len(on_clock)} on {SPARE_CLOCK} leaves, {len(chained)} on scan chains")

    # Hand-off map
    map_file = os.path.join(args.out, "spare_cells.csv")
    with open(map_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "x_um", "y_um", "orientation", "clock", "chain", "position"])
        for inst in sorted(spares, key=natural_order):
            name = layout_db.plain(inst.getName())
            x, y = (layout_db.um(block, v) for v in inst.getLocation())
            chain, index = position.get(name, ("", ""))
            orient = DEF_ORIENT.get(inst.getOrient(), inst.getOrient())
            writer.writerow([name, inst.getMaster().getName(), f"{x:.3f}", f"{y:.3f}", orient,
                             domains.get(inst.getName()) or "", chain, index])
    note("map", f"{map_file}")

    verdict = (f"spare_map: {len(failures)} failed: {' '.join(failures)}" if failures
               else "spare_map: all passed")
    with open(os.path.join(args.out, "spare_cells.txt"), "w") as handle:
        handle.write("\n".join(summary + [verdict]) + "\n")
    print(verdict)
    sys.exit(1 if failures else 0)


main()
