# ------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of a placed layout
# ------------------------------------------------------------------
# openroad -python -exit -no_init scripts/check_floorplan.py --def D --config flow/config.mk

import argparse
import glob
import os
import re
import sys

from openroad import Design, Tech

from layout_db import ENTRY_ROW, TAG_ROW, crossing_counts, find_macros

# Targets
UTILIZATION_PCT        = 46.0
UTILIZATION_GROWTH_PCT = 14.0
CORE_ASPECT            = 1.6
DIE_ASPECT             = (1.59, 1.61)
ROUTING_LAYERS         = ("met1", "met5")
SCAN_CHAINS            = 8
CHAIN_BALANCE_PCT      = 1.0
ENTRY_ROW_CROSSINGS    = 300
TAP_ROW_UM             = 14.0
BAND_TOLERANCE_UM      = 10.0
SPARE_AREA_PCT         = 2.0
PIN_SIDES = [
    (r"^(pt_in_|pt_rst_n$)", "west"),
    (r"^pt_out_", "east"),
    (r"^ftl", "north"),
    (r"^(m_axi_|s_axil_|scan_)", "south"),
    (r"^(clk|pclk|dclk|rst_n)$", "south"),
]
LOCKUP = re.compile(r"__dlxtn_\d+$")
TRANSPARENT = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


failures = []
passed = []
pending = {}


def report(ok, name, detail):
    if not ok and name in pending:
        print(f"OPEN  {name:<22} {detail} (pending: {pending[name]})")
        return
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if ok:
        passed.append(name)
    else:
        failures.append(name)


# Open items of this check stand in the sign-off pending list under keys
# floorplan/ITEM, without a colon. A listed item that passes must be removed.
def read_pending(path):
    if not path or not os.path.exists(path):
        return
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith("floorplan/"):
            pending[fields[0][len("floorplan/"):]] = fields[1].strip() if len(fields) > 1 else ""


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


# ------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------

def check_settings(settings):
    if "CORE_AREA" in settings:
        try:
            x0, y0, x1, y1 = (float(value) for value in settings["CORE_AREA"].split())
        except ValueError:
            x0 = y0 = x1 = y1 = float("nan")
        aspect = (x1 - x0) / (y1 - y0) if y1 != y0 else float("nan")
        report(abs(aspect / CORE_ASPECT - 1) < 0.005, "settings/outline",
               f"CORE_AREA {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f}, target {CORE_ASPECT:g}")
    else:
        utilization = float(settings.get("CORE_UTILIZATION", "nan"))
        report(utilization == UTILIZATION_PCT, "settings/utilization",
               f"CORE_UTILIZATION {utilization:g}, target {UTILIZATION_PCT:g}")
        aspect = float(settings.get("CORE_ASPECT_RATIO", "nan"))
        report(abs(aspect * CORE_ASPECT - 1) < 1e-3, "settings/aspect",
               f"CORE_ASPECT_RATIO {aspect:g} (height over width), target {1 / CORE_ASPECT:g}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report(layers == ROUTING_LAYERS, "settings/layers",
           f"routing on {layers[0]} to {layers[1]}, target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report(chains == SCAN_CHAINS, "settings/chains", f"SCAN_CHAINS {chains}, target {SCAN_CHAINS}")


# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    report(DIE_ASPECT[0] <= die_aspect <= DIE_ASPECT[1], "outline/die",
           f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {die_aspect:.4f}")
    report(abs(core_aspect / CORE_ASPECT - 1) < 0.005, "outline/core",
           f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, aspect {core_aspect:.4f}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif master.isCore() and not master.isFiller():
            cells += area
    utilization = 100.0 * (cells + taps + macros) / core_area
    low, high = UTILIZATION_PCT, UTILIZATION_PCT + UTILIZATION_GROWTH_PCT
    report(low <= utilization <= high, "outline/utilization",
           f"{utilization:.1f}% of the core (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2), "
           f"expected {low:g} to {high:g}%")
    return cells


# ------------------------------------------------------------------
# Macros, bands and keep-outs
# ------------------------------------------------------------------

def check_macros(block, settings):
    macros = find_macros(block)
    core = box_um(block, block.getCoreArea())
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    rows = {}
    for row_name, names, channel in (("entry", ENTRY_ROW, "FLOORPLAN_ENTRY_CHANNELS"),
                                     ("tag", TAG_ROW, "FLOORPLAN_TAG_CHANNELS")):
        missing = [name for name in names if name not in macros]
        if missing:
            report(False, f"macros/{row_name}", f"missing: {' '.join(missing)}")
            continue
        insts = [macros[name] for name in names]
        boxes = [box_um(block, inst.getBBox()) for inst in insts]
        orients = {inst.getName(): inst.getOrient() for inst in insts}
        report(all(o == "R0" for o in orients.values()), f"macros/{row_name}/orient",
               " ".join(f"{name}:{orients[inst.getName()]}" for name, inst in zip(names, insts)))
        fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in insts)
        report(fixed, f"macros/{row_name}/fixed", "every macro fixed" if fixed else "a macro is movable")
        tops = {round(box[3], 3) for box in boxes}
        west_to_east = all(boxes[k][2] <= boxes[k + 1][0] for k in range(len(boxes) - 1))
        report(len(tops) == 1 and west_to_east, f"macros/{row_name}/order",
               f"{' '.join(names)} west to east with one top edge" if west_to_east and len(tops) == 1
               else f"top edges {sorted(tops)}, order west to east {west_to_east}")
        channels = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
        nominal = settings[channel].split()
        if len(nominal) == 1:
            nominal = nominal * len(channels)
        fixed_widths = [float(width) for width in nominal if width != "*"]
        floor = [max(fixed_widths) if width == "*" else float(width) for width in nominal]
        report(len(floor) == len(channels) and all(c >= 0.9 * f for c, f in zip(channels, floor)),
               f"macros/{row_name}/channels",
               f"{' '.join(f'{c:.1f}' for c in channels)} um, nominal {' '.join(nominal)}")
        sides = [boxes[0][0] - core[0], core[2] - boxes[-1][2]]
        sides_ok = all(-0.01 < side < 0.01 or side >= halo + TAP_ROW_UM for side in sides)
        report(sides_ok, f"macros/{row_name}/edges",
               f"west {sides[0]:.1f} um, east {sides[1]:.1f} um to the core edge "
               f"(flush, or at least {halo + TAP_ROW_UM:g})")
        rows[row_name] = (min(b[1] for b in boxes), max(b[3] for b in boxes), boxes, insts)

    if len(rows) < 2:
        return rows
    north = core[3] - rows["entry"][1]
    south = rows["tag"][0] - core[1]
    for name, value, key in (("north", north, "FLOORPLAN_NORTH_BAND"),
                             ("south", south, "FLOORPLAN_SOUTH_BAND")):
        nominal = float(settings[key])
        report(abs(value - nominal) <= BAND_TOLERANCE_UM, f"bands/{name}",
               f"{value:.1f} um, nominal {nominal:g}")
    centre = rows["entry"][0] - rows["tag"][1]
    report(centre > 0, "bands/centre", f"{centre:.1f} um between the tag row and the entry row")

    grid = float(settings["FLOORPLAN_MACRO_GRID"])
    offset = float(settings["FLOORPLAN_MACRO_OFFSET"])
    off_grid = [inst.getName() for row in rows.values() for inst, box in zip(row[3], row[2])
                if abs((box[3] - offset) / grid - round((box[3] - offset) / grid)) > 1e-3]
    report(not off_grid, "macros/top_edges",
           f"on the {grid:g} um grid plus {offset:g}" if not off_grid else f"off grid: {' '.join(off_grid)}")

    # Keep-outs: a halo on every macro, no row inside it, soft blockages
    # in every channel between neighbours
    short = []
    for inst in macros.values():
        box = inst.getHalo()
        if box is None or min(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())) < halo:
            short.append(inst.getName())
    report(not short, "keepout/halos",
           f"{halo:g} um on every macro" if not short else f"missing or short: {' '.join(short)}")

    intruders = 0
    keep_outs = []
    for inst in macros.values():
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        keep_outs.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    for row in block.getRows():
        x1, y1, x2, y2 = box_um(block, row.getBBox())
        for k in keep_outs:
            if x1 < k[2] - 1e-3 and x2 > k[0] + 1e-3 and y1 < k[3] - 1e-3 and y2 > k[1] + 1e-3:
                intruders += 1
    report(intruders == 0, "keepout/rows", f"{intruders} rows inside a macro halo")

    soft = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    bare = 0
    for row in rows.values():
        boxes = row[2]
        for k in range(len(boxes) - 1):
            x1, x2 = boxes[k][2], boxes[k + 1][0]
            covered = any(s[0] <= x1 + 1e-3 and s[2] >= x2 - 1e-3 and s[1] <= row[0] + 1e-3
                          and s[3] >= row[1] - 1e-3 for s in soft)
            bare += 0 if covered else 1
    report(bare == 0, "keepout/channels", f"{bare} channels between macros without a soft blockage")
    return rows


def check_corridor(block, rows, settings):
    if len(rows) < 2:
        return
    core = box_um(block, block.getCoreArea())
    middle = (rows["tag"][1] + rows["entry"][0]) / 2
    half = float(settings["FLOORPLAN_CORRIDOR"]) / 2
    limit = float(settings["FLOORPLAN_CORRIDOR_DENSITY"])
    stage = float(settings["FLOORPLAN_STAGE_WIDTH"])
    inside = outside = 0.0
    band_low, band_high = rows["tag"][1], rows["entry"][0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() == "CORE_WELLTAP":
            continue
        x, y = (um(block, v) for v in inst.getLocation())
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if not core[0] + stage <= x < core[2] - stage:
            continue
        if middle - half <= y < middle + half:
            inside += area
        elif band_low <= y < band_high:
            outside += area
    width = core[2] - core[0] - 2 * stage
    corridor = 100.0 * inside / (width * 2 * half)
    rest = 100.0 * outside / (width * (band_high - band_low - 2 * half))
    report(corridor <= limit, "corridor/density",
           f"{corridor:.1f}% of the pass-through corridor between its stages, "
           f"{rest:.1f}% of the rest of the centre band, "
           f"limit {limit:g}%")


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def check_pins(block, rows):
    die = box_um(block, block.getDieArea())
    wrong = []
    unplaced = []
    layers = set()
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for pattern, s in PIN_SIDES if re.search(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        shape = pins[0].getBoxes()[0]
        layers.add(shape.getTechLayer().getName())
        x = um(block, (shape.xMin() + shape.xMax()) / 2)
        y = um(block, (shape.yMin() + shape.yMax()) / 2)
        at = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1,
              "north": abs(y - die[3]) < 1, "south": abs(y - die[1]) < 1}
        ok = side is not None and at[side]
        if ok and side in ("west", "east") and len(rows) == 2:
            ok = rows["tag"][1] <= y <= rows["entry"][0]
        counts[side] = counts.get(side, 0) + 1
        if not ok:
            wrong.append(f"{name}({side})")
    report(not unplaced, "pins/placed", f"{len(unplaced)} unplaced" + (f": {' '.join(unplaced[:8])}" if unplaced else ""))
    report(not wrong, "pins/sides",
           " ".join(f"{side} {n}" for side, n in sorted(counts.items(), key=lambda i: str(i[0])))
           + (f"; wrong: {' '.join(wrong[:8])}" + (" ..." if len(wrong) > 8 else "") if wrong else ""))
    return layers


# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

def check_layers(block, pin_layers):
    tech = block.getDataBase().getTech()
    order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
             if layer.getType() == "ROUTING"}
    low, high = (order[name] for name in ROUTING_LAYERS)
    used = set(pin_layers)
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
    outside = sorted(name for name in used if name in order and not low <= order[name] <= high)
    report(not outside, "layers/used",
           f"pins and wires on {' '.join(sorted(name for name in used if name in order))}"
           + (f"; outside {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}: {' '.join(outside)}" if outside else ""))


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def clock_domain(inst):
    pin = next((inst.findITerm(name) for name in ("CLK", "CLK_N", "GATE", "GATE_N")
                if inst.findITerm(name) is not None), None)
    if pin is None:
        return None
    falling = pin.getMTerm().getName().endswith("_N")
    net = pin.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() + (":fall" if falling else "")
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        if cell.findITerm("GCLK") is not None:
            net = cell.findITerm("CLK").getNet()
            continue
        inputs = input_iterms(cell)
        if len(inputs) != 1:
            return None
        if "inv" in cell.getMaster().getName():
            falling = not falling
        net = inputs[0].getNet()
    return None


def samples_constant(inst):
    net = inst.findITerm("D").getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        return True
    if net.getBTerms():
        return False
    driver = driver_of(net)
    return driver is None or not input_iterms(driver.getInst())


def next_links(net, chain):
    """Scan inputs, lockup latches and the scan output that a net reaches
    through buffers and inverters, with the number of inversions."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        net, inversions = frontier.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(b.getName() == f"scan_out[{chain}]" for b in net.getBTerms()):
            found.append(("end", None, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                found.append(("flop", inst, inversions))
            elif pin == "D" and LOCKUP.search(master):
                found.append(("lockup", inst, inversions))
            elif TRANSPARENT.search(master) and len(input_iterms(inst)) == 1:
                output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    flip = 1 if "inv" in master else 0
                    frontier.append((output.getNet(), inversions + flip))
    return found


def check_chains(block, cell_area):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") is not None
                  and inst.getMaster().findMTerm("SCE") is not None}
    seen = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{chain}] missing")
            lengths.append(0)
            continue
        net = bterm.getNet()
        flops = []
        domains = []
        latched = False
        bare_changes = 0
        ended = False
        inverted = 0
        for _ in range(len(scan_flops) + 64):
            links = next_links(net, chain)
            if len(links) != 1:
                problems.append(f"chain {chain} branches or stops after {len(flops)} flops")
                break
            kind, inst, inversions = links[0]
            inverted += inversions % 2
            if kind == "end":
                ended = True
                break
            if kind == "flop":
                domain = clock_domain(inst)
                if not domains or domain != domains[-1]:
                    if domains and not latched:
                        bare_changes += 1
                    domains.append(domain)
                latched = False
                flops.append(inst)
                seen.add(inst.getName())
                net = inst.findITerm("Q").getNet()
            else:
                latched = True
                net = inst.findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {inst.getName()}")
                break
        lengths.append(len(flops))
        changes = len(domains) - 1
        if changes > 1:
            problems.append(f"chain {chain} changes clock domain {changes} times")
        if bare_changes:
            problems.append(f"chain {chain} changes clock domain without a lockup latch")
        if ended and flops:
            last = flops[-1]
            if samples_constant(last):
                problems.append(f"chain {chain} ends on a synchronizer first stage {last.getName()}")
            if clock_domain(last) not in ("clk", "pclk"):
                problems.append(f"chain {chain} ends on a {clock_domain(last)} flop")
        elif not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        print(f"      chain {chain}: {len(flops)} flops, domains {' > '.join(str(d) for d in domains)}, "
              f"{inverted} inverting links")

    off_chain = sorted(set(scan_flops) - seen)
    report(not problems and not off_chain, "scan/chains",
           f"{SCAN_CHAINS} chains, {len(seen)} of {len(scan_flops)} scan flops on them"
           + ("; " + "; ".join(problems[:6]) if problems else "")
           + (f"; off chain: {' '.join(off_chain[:4])}" + (" ..." if len(off_chain) > 4 else "") if off_chain else ""))
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= CHAIN_BALANCE_PCT, "scan/balance",
               f"{min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, limit {CHAIN_BALANCE_PCT:g}%")
    else:
        report(False, "scan/balance", f"chain lengths {lengths}")

    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and inst.getMaster().findMTerm("SCD") is None and "clkp" not in inst.getMaster().getName()
             and not LOCKUP.search(inst.getMaster().getName())]
    report(not flops, "scan/replaced",
           "every flop is a scan flop" if not flops else f"{len(flops)} plain flops, such as {flops[0].getName()}")

    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    spare_area = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight()) for i in spares)
    spare_flops = [i for i in spares if i.getName() in scan_flops]
    spare_pct = 100.0 * spare_area / cell_area if cell_area else 0.0
    unchained = [i.getName() for i in spare_flops if i.getName() not in seen]
    on_clk = all(clock_domain(i) == "clk" for i in spare_flops)
    report(spare_pct >= SPARE_AREA_PCT and spare_flops and not unchained and on_clk, "spares",
           f"{len(spare_flops)} tiles, {spare_pct:.2f}% of the cell area (at least {SPARE_AREA_PCT:g}%), "
           f"spare flops on clk {on_clk}, off chain {len(unchained)}")


# ------------------------------------------------------------------
# Nets across the macro rows
# ------------------------------------------------------------------

def check_crossings(block, rows):
    if len(rows) < 2:
        return
    counts = crossing_counts(block, rows)
    report(counts["entry"] <= ENTRY_ROW_CROSSINGS, "crossings/entry",
           f"{counts['entry']} signal nets cross the entry row, limit {ENTRY_ROW_CROSSINGS}")
    print(f"INFO  crossings/tag          {counts['tag']} signal nets cross the tag row")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
    read_pending(args.pending)

    settings = read_settings(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += sorted(glob.glob(os.path.join(srams, "sky130_sram_*kbyte_1rw1r_32x*_8.lef"))) + args.lef

    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    print(f"INFO  layout                 {args.def_file}: {len(block.getInsts())} instances")

    check_settings(settings)
    cell_area = check_outline(block)
    rows = check_macros(block, settings)
    check_corridor(block, rows, settings)
    pin_layers = check_pins(block, rows)
    check_layers(block, pin_layers)
    check_chains(block, cell_area)
    check_crossings(block, rows)

    for name in sorted(set(pending) & set(passed)):
        print(f"FAIL  {name:<22} passes but stands in the pending list")
        failures.append(name)
    if failures:
        print(f"check_floorplan: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
