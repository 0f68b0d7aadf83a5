# ------------------------------------------------------------------
# layout_db.py : shared queries on a placed or routed layout
# ------------------------------------------------------------------

import glob
import os
import re

import gate_netlist

ENTRY_ROW = ["u_ent0", "u_ent1", "u_ent2", "u_ent3"]
TAG_ROW   = ["u_tag0", "u_tag1", "u_age", "u_tag2", "u_tag3"]
DECAP     = re.compile(r"__(decap|lpflow_decapkapwr)_\d+$")

_loaded = []


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def load_def(def_file, extra_lefs=()):
    from openroad import Design, Tech

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += sorted(glob.glob(os.path.join(srams, "sky130_sram_*kbyte_1rw1r_32x*_8.lef"))) + list(extra_lefs)
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)

    # The block lives only as long as its design and technology.
    _loaded.append((tech, design))
    return design.getBlock()


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            wrapper = re.split(r"[./]", inst.getName().replace("\\", ""))[0]
            macros[wrapper] = inst
    return macros


# ------------------------------------------------------------------
# Areas by kind of cell
# ------------------------------------------------------------------

def cell_kind(master):
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    if master.isFiller():
        return "fill"
    if DECAP.search(master.getName()):
        return "decap"
    if master.isCore():
        return "cells"
    return "other"


def areas(block):
    totals = {kind: 0.0 for kind in ("cells", "decap", "taps", "fill", "macros", "other")}
    counts = dict.fromkeys(totals, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        totals[kind] += um(block, master.getWidth()) * um(block, master.getHeight())
        counts[kind] += 1
    return totals, counts


# ------------------------------------------------------------------
# Macro rows and the nets across them
# ------------------------------------------------------------------

def row_extents(block):
    """Each complete macro row as (lowest y, highest y, boxes, instances)."""
    macros = find_macros(block)
    rows = {}
    for row_name, names in (("entry", ENTRY_ROW), ("tag", TAG_ROW)):
        if all(name in macros for name in names):
            insts = [macros[name] for name in names]
            boxes = [box_um(block, inst.getBBox()) for inst in insts]
            rows[row_name] = (min(b[1] for b in boxes), max(b[3] for b in boxes), boxes, insts)
    return rows


def crossing_counts(block, rows):
    """Signal nets with pins on both sides of each macro row's middle.

    Repair buffers in the openings split a crossing net, so a net is
    counted where it spans the row's middle line rather than the whole row.
    """
    counts = {name: 0 for name in rows}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        ys = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            ys.append(um(block, (box.yMin() + box.yMax()) / 2))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                box = pin.getBBox()
                ys.append(um(block, (box.yMin() + box.yMax()) / 2))
        if len(ys) < 2:
            continue
        for name, (low, high, _, _) in rows.items():
            middle = (low + high) / 2
            if min(ys) < middle < max(ys):
                counts[name] += 1
    return counts


# ------------------------------------------------------------------
# Connectivity for the scan chain tracer
# ------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def graph(block):
    """The layout's connectivity as a gate netlist graph, with pin
    directions taken from the LEF views."""
    module = gate_netlist.Module(block.getName())
    bits = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, [bterm.getIoType().lower(), []])[1].append(index)
        if bterm.getNet() is not None and plain(bterm.getNet().getName()) != name:
            module.aliases[name] = plain(bterm.getNet().getName())
    for base, (direction, indices) in bits.items():
        if indices == [None]:
            module.ports[base] = (direction, None, None)
        else:
            module.ports[base] = (direction, max(indices), min(indices))
        module.port_order.append(base)

    directions = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in directions:
            directions[master.getName()] = {mterm.getName(): mterm.getIoType().lower()
                                            for mterm in master.getMTerms()
                                            if mterm.getSigType() not in ("POWER", "GROUND")}
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = [plain(net.getName())]
        module.cells[plain(inst.getName())] = (master.getName(), pins)
    return gate_netlist.Graph(module, directions)
