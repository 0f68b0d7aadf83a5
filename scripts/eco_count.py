# ------------------------------------------------------------------
# eco_count.py : A1 spare and tie-off use against A0
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

LIMIT        = 30
CELL_PREFIX  = "sky130_fd_sc_hd__"
SPARE        = re.compile(r"^(spare_(?:\d+|v)_\d+)_\d+$")
TIE_MASTER   = re.compile(r"__conb_\d+$")
STRENGTH     = re.compile(r"_\d+$")
SCAN_INPUTS  = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}
SCAN_OUTPUTS = {"Q", "Q_N"}

# Cells of each change, Map Cache Specification sections 11.3 and 11.4
CHANGES = {
    1: {
        "taps":     re.compile(r"^u_victim\.(eligible_way|way_valid|way_owner|request_function)\[\d+\]$"),
        # function  count  inputs tied high
        "spares":   {"or4":   (1, 0),
                     "nor4":  (8, 0),
                     "nand4": (8, 1),
                     "and2":  (8, 0),
                     "inv":   (0, 0)},
        # a way whose loads take the eligibility inverted gains an inv on
        # each side of its and2
        "inverted_way": {"inv": 2},
        "ways": 8,
        "tie_offs": {},
    },
    2: {
        "taps":     re.compile(r"^(u_victim\.evict_strobe|u_victim\.install_quota_evict"
                               r"|u_regs\.event_clear_pulse|u_regs\.write_data\[3\]|u_regs\.event_reserved)$"),
        # the set term, and the quota flag's repeater
        "spares":   {"and2":   (1, 0),
                     "buf":    (1, 0),
                     "nand2":  (1, 0),
                     "a21oi":  (1, 0),
                     "inv":    (1, 0),
                     "sdfrtp": (1, 0)},
        # the tie cell of event_reserved, taken over by the sticky flop
        "tie_offs": {"conb": 1},
    },
}

TOKEN        = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
                          r"|[()\[\]{}.,;:=#])|(\S)")
NAME         = re.compile(r"[A-Za-z_]")
COMMENT      = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
KEYWORDS     = DECLARATIONS | {"module", "endmodule", "assign"}

results = []
failures = []
# the specification's count that each change's cells matched, for the report
WANTED = {}


class CheckError(Exception):
    pass


def report(ok, name, detail):
    line = f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}"
    print(line)
    results.append(line)
    if not ok:
        failures.append(name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def function(master):
    return STRENGTH.sub("", short(master))


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def counted(counter):
    return ", ".join(f"{key} {counter[key]}" for key in sorted(counter)) or "none"


# ------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------

def read_directions(paths):
    group = re.compile(r"^\s*(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {})
                        pin = None
                    elif kind == "pg_pin":
                        pin = None
                    elif cell is not None and "[" not in name:
                        pin = name
                    continue
                match = direction.match(line)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
    return cells


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

class Netlist:
    """Flat gate netlist: masters, pin bits on net bits, and port bits."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            self.text = handle.read()
        self.tokenize()
        self.parse()

    def tokenize(self):
        text = COMMENT.sub(lambda m: "\n" * m.group().count("\n"), self.text)
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(text):
            if match.lastindex == 3:
                self.fail_at(match.start(), f"unreadable text '{text[match.start():match.start() + 20]}'")
            self.tokens.append(match.group())
            self.positions.append(match.start())
        self.i = 0

    def fail_at(self, pos, message):
        line = self.text.count("\n", 0, pos) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def error(self, message):
        pos = self.positions[self.i] if self.i < len(self.tokens) else len(self.text)
        self.fail_at(pos, message)

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self):
        if self.i >= len(self.tokens):
            self.error("unexpected end of file")
        self.i += 1
        return self.tokens[self.i - 1]

    def expect(self, value):
        if self.peek() != value:
            self.error(f"expected '{value}', found '{self.peek()}'")
        self.i += 1

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if NAME.match(token) and token not in KEYWORDS:
            return token
        self.i -= 1
        self.error(f"expected a name, found '{token}'")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.i -= 1
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def parse(self):
        self.expect("module")
        self.name()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while self.peek() != "endmodule":
            token = self.peek()
            if token is None:
                self.error("no endmodule")
            if token in DECLARATIONS:
                self.declaration()
            elif token == "assign":
                self.error("assign statements are not read; the layout netlist should have none")
            else:
                self.instance()
        self.take()
        if self.peek() is not None:
            self.error("more than one module")

    def declaration(self):
        kind = self.take()
        if self.peek() in DECLARATIONS:
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span is not None:
                self.ranges[name] = span
            bits = self.bits(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                self.error("inout ports are not read")
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.error("parameterized instances are not read")
        inst = self.name()
        if inst in self.masters:
            self.error(f"instance {inst} appears twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"expected a named pin connection, found '{self.peek()}'")
            self.take()
            pin = self.name()
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for k, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - k}]"] = net
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.masters[inst] = master
        self.pins[inst] = pins

    def expression(self):
        if self.peek() == "{":
            self.take()
            nets = self.expression()
            while self.peek() == ",":
                self.take()
                nets += self.expression()
            self.expect("}")
            return nets
        token = self.peek()
        if "'" in token:
            self.take()
            width, _, value = token.partition("'")
            if not re.fullmatch(r"[bB][01]+", value) or (width and int(width) != len(value) - 1):
                self.i -= 1
                self.error(f"constant {token} is not read")
            return [f"1'b{bit}" for bit in value[1:]]
        name = self.name()
        if self.peek() != "[":
            return self.bits(name)
        self.take()
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Graph:
    """Drivers and loads of every net bit, with pin directions."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.masters = netlist.masters
        self.pins = netlist.pins
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.direction = {}
        self.library = directions
        missing = set()
        for inst, pins in netlist.pins.items():
            master = netlist.masters[inst]
            table = directions.get(master)
            for pin, net in pins.items():
                base = pin.split("[", 1)[0]
                if table is None or base not in table:
                    missing.add(f"{master}/{base}")
                    continue
                way = table[base]
                self.direction[inst, pin] = way
                if way == "output":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
        if missing:
            raise CheckError(f"{netlist.path}: no Liberty direction for "
                             f"{', '.join(sorted(missing)[:5])}{' ...' if len(missing) > 5 else ''}")
        for bit in netlist.inputs:
            self.drivers[bit].append(("", bit))
        for bit in netlist.outputs:
            self.loads[bit].append(("", bit))

    def source(self, net):
        """A net bit named by what drives it, so that a renamed net keeps
        its identity and a moved load is seen to move."""
        if net is None:
            return ("open",)
        if net.startswith("1'b"):
            return ("constant", net)
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            inst, pin = drivers[0]
            return ("port", pin) if inst == "" else ("pin", inst, pin)
        if not drivers:
            return ("undriven", net)
        return ("drivers", tuple(sorted(drivers)))

    def pin_key(self, inst, pin):
        net = self.pins[inst].get(pin)
        if self.direction.get((inst, pin)) == "output":
            return ("drives",) if net is not None else ("open",)
        return self.source(net)

    def driver_inst(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0][0] if len(drivers) == 1 and drivers[0][0] else None

    def is_tie(self, inst):
        return inst is not None and bool(TIE_MASTER.search(self.masters[inst]))


def tile_of(name):
    match = SPARE.match(name)
    return match.group(1) if match else None


def spare_tiles(graph):
    """Spare cells and the tie cell of each tile."""
    tiles = defaultdict(list)
    ties = {}
    for inst, master in graph.masters.items():
        tile = tile_of(inst)
        if tile is None:
            continue
        if TIE_MASTER.search(master):
            ties[tile] = inst
        else:
            tiles[tile].append(inst)
    return tiles, ties


def is_free(graph, inst, tie):
    """Data inputs on the tile's own tie cell and no load on the output.
    Scan flops stay on the clock tree and their chain."""
    pins = graph.library.get(graph.masters[inst])
    if pins is None:
        raise CheckError(f"no Liberty cell {graph.masters[inst]} for spare {inst}")
    scan = "SCD" in pins
    for pin, way in pins.items():
        net = graph.pins[inst].get(pin)
        if way == "output":
            if scan and pin in SCAN_OUTPUTS:
                continue
            if graph.loads.get(net):
                return False
        elif pin not in SCAN_INPUTS and (net is None or graph.driver_inst(net) != tie):
            return False
    return True


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def compare_cells(a0, a1):
    only_a0 = sorted(set(a0.masters) - set(a1.masters), key=natural)
    only_a1 = sorted(set(a1.masters) - set(a0.masters), key=natural)
    resized = sorted((inst for inst in a0.masters
                      if inst in a1.masters and a0.masters[inst] != a1.masters[inst]), key=natural)
    for label, names in (("removed", only_a0), ("added", only_a1)):
        if names:
            report(False, "cells", f"{len(names)} instance(s) {label} in A1: {' '.join(names[:8])}"
                                   f"{' ...' if len(names) > 8 else ''}")
    for inst in resized[:8]:
        report(False, "cells", f"master of {inst} differs: A0 {a0.masters[inst]}, A1 {a1.masters[inst]}")
    if len(resized) > 8:
        report(False, "cells", f"{len(resized) - 8} more master(s) differ")
    if not (only_a0 or only_a1 or resized):
        report(True, "cells", f"{len(a0.masters)} instances with the same masters in A0 and A1")


def changed_cells(g0, g1):
    """Instances, and output ports, whose pins now see other nets."""
    changed = {}
    for inst in g0.masters:
        if inst not in g1.masters or g0.masters[inst] != g1.masters[inst]:
            continue
        pins = set(g0.pins[inst]) | set(g1.pins[inst])
        moved = sorted(pin for pin in pins if g0.pin_key(inst, pin) != g1.pin_key(inst, pin))
        if moved:
            changed[inst] = moved
    ports = {}
    for bit in g0.netlist.outputs:
        if g0.source(bit) != g1.source(bit):
            ports[bit] = g1.driver_inst(bit)
    return changed, ports


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def classify(g0, g1, changed, ports, tiles0, ties0):
    spares = set()
    tie_offs = set()
    loads = {}
    misfits = []
    free0 = {inst for tile, insts in tiles0.items() for inst in insts
             if is_free(g0, inst, ties0.get(tile))}

    for inst, pins in changed.items():
        outputs = [pin for pin in pins if g1.direction.get((inst, pin), g0.direction.get((inst, pin))) == "output"]
        if tile_of(inst) and not g1.is_tie(inst):
            if inst in free0:
                spares.add(inst)
            else:
                misfits.append(f"{inst} ({short(g1.masters[inst])}) is a spare that was not free in A0")
        elif g1.is_tie(inst) and outputs:
            tie_offs.add(inst)
        elif not outputs:
            loads[inst] = pins
        else:
            misfits.append(f"{inst} ({short(g1.masters[inst])}) output {' '.join(outputs)} rewired")

    for inst in list(loads):
        drivers = {g1.driver_inst(g1.pins[inst].get(pin)) for pin in loads[inst]}
        if not drivers <= spares:
            del loads[inst]
            misfits.append(f"{inst} ({short(g1.masters[inst])}) pin(s) {' '.join(changed[inst])} "
                           f"moved to a net that no used spare drives")
    for bit, driver in ports.items():
        if driver in spares:
            loads[bit] = [bit]
        else:
            misfits.append(f"output port {bit} has a new driver {driver}")
    return spares, tie_offs, loads, misfits


def group_changes(g0, g1, changed, spares, tie_offs, loads):
    """Connected parts of the changed wiring, each with the nets it taps."""
    groups = Groups()
    taps = defaultdict(set)
    for inst in spares | tie_offs:
        groups.find(inst)

    for inst in spares:
        for pin, net in g1.pins[inst].items():
            if g1.direction[inst, pin] == "output":
                continue
            driver = g1.driver_inst(net)
            if driver in spares:
                groups.join(inst, driver)
            elif pin in changed[inst] and not g1.is_tie(driver):
                taps[inst].add(net)

    for inst, pins in loads.items():
        for pin in pins:
            if inst == pin:
                net0 = net1 = pin
            else:
                net0, net1 = g0.pins[inst].get(pin), g1.pins[inst].get(pin)
            driver = g1.driver_inst(net1)
            if net0 is not None:
                taps[driver].add(net0)

    for inst in tie_offs:
        for pin, net in g0.pins[inst].items():
            if g0.direction[inst, pin] != "output" or net is None:
                continue
            taps[inst].add(net)
            for load, load_pin in g0.loads.get(net, []):
                driver = g1.driver_inst(g1.pins[load].get(load_pin)) if load else None
                if driver in spares:
                    groups.join(inst, driver)

    parts = defaultdict(set)
    for inst in spares | tie_offs:
        parts[groups.find(inst)].add(inst)
    found = []
    for members in parts.values():
        nets = set().union(*(taps[inst] for inst in members))
        found.append((members, nets))
    return found


def assign_changes(parts, loads, g1):
    members = {number: set() for number in CHANGES}
    tapped = {number: set() for number in CHANGES}
    others = {number: set() for number in CHANGES}
    misfits = []
    for part, nets in parts:
        matched = {number for number, change in CHANGES.items()
                   if any(change["taps"].match(net) for net in nets)}
        names = " ".join(sorted(part, key=natural)[:6]) + (" ..." if len(part) > 6 else "")
        if len(matched) != 1:
            which = "both changes" if matched else "neither change"
            misfits.append(f"{len(part)} connected cell(s) tap nets of {which}: {names}")
            continue
        number = matched.pop()
        members[number] |= part
        for net in nets:
            (tapped if CHANGES[number]["taps"].match(net) else others)[number].add(net)
    moved = {number: set() for number in CHANGES}
    for inst, pins in loads.items():
        for pin in pins:
            net = pin if inst == pin else g1.pins[inst].get(pin)
            driver = g1.driver_inst(net)
            for number in CHANGES:
                if driver in members[number]:
                    moved[number].add(inst)
    return members, tapped, others, moved, misfits


def tied_inputs(graph, inst):
    """Inputs on the high and on the low output of a tie cell."""
    tied = Counter()
    for pin, net in graph.pins[inst].items():
        driver = graph.drivers.get(net, [])
        if graph.direction[inst, pin] != "output" and len(driver) == 1 and graph.is_tie(driver[0][0] or None):
            tied[driver[0][1]] += 1
    return tied["HI"], tied["LO"]


def check_counts(g1, members, tie_offs):
    counts = {}
    matched = {}
    for number, change in CHANGES.items():
        spares = sorted(members[number] - tie_offs, key=natural)
        ties = sorted(members[number] & tie_offs, key=natural)
        by_master = Counter(short(g1.masters[inst]) for inst in spares + ties)
        counts[number] = by_master
        total = len(spares) + len(ties)
        report(total <= LIMIT, f"change {number} limit",
               f"{total} of {LIMIT} cells ({plural(len(spares), 'spare')}, {plural(len(ties), 'tie-off')})")

        found = Counter(function(g1.masters[inst]) for inst in spares)
        base = {name: count for name, (count, _) in change["spares"].items()}
        wanted = Counter(base)
        inverted_ways = 0
        for ways in range(change.get("ways", 0) + 1 if "inverted_way" in change else 1):
            option = Counter({name: base.get(name, 0) + ways * change.get("inverted_way", {}).get(name, 0)
                              for name in set(base) | set(change.get("inverted_way", {}))})
            if all(found[name] == option[name] for name in set(found) | set(option)):
                wanted = option
                inverted_ways = ways
                break
        matched[number] = wanted
        differences = [f"{name} {found[name]} (specification {wanted[name]})"
                       for name in sorted(set(found) | set(wanted)) if found[name] != wanted[name]]
        detail = "; ".join(differences) if differences else counted(found)
        if "inverted_way" in change and not differences:
            detail += f" ({plural(inverted_ways, 'way')} masked inverted)"
        report(not differences, f"change {number} spares", detail)

        found_ties = Counter(function(g1.masters[inst]) for inst in ties)
        wanted_ties = Counter(change["tie_offs"])
        differences = [f"{name} {found_ties[name]} (specification {wanted_ties[name]})"
                       for name in sorted(set(found_ties) | set(wanted_ties))
                       if found_ties[name] != wanted_ties[name]]
        report(not differences, f"change {number} tie-offs",
               "; ".join(differences) if differences else counted(found_ties))

        wrong = []
        for inst in spares:
            name = function(g1.masters[inst])
            high, low = tied_inputs(g1, inst)
            if name in change["spares"] and (high, low) != (change["spares"][name][1], 0):
                wrong.append(f"{inst} {name} {high} input(s) tied high and {low} low "
                             f"(specification {change['spares'][name][1]} high)")
        report(not wrong, f"change {number} ties",
               "; ".join(wrong[:4]) + (" ..." if len(wrong) > 4 else "") if wrong
               else "tied inputs as in the specification")
    WANTED.update(matched)
    return counts


# ------------------------------------------------------------------
# Spare map after A1
# ------------------------------------------------------------------

def spare_map(g0, g1, members, out):
    tiles1, ties1 = spare_tiles(g1)
    tiles0, ties0 = spare_tiles(g0)
    rows = []
    free_a0 = Counter()
    free_a1 = Counter()
    for tile in sorted(tiles1, key=natural):
        for inst in sorted(tiles1[tile], key=natural):
            master = short(g1.masters[inst])
            use = "not free"
            for number in CHANGES:
                if inst in members[number]:
                    use = f"change {number}"
            if use == "not free" and is_free(g1, inst, ties1.get(tile)):
                use = "free"
                free_a1[master] += 1
            if is_free(g0, inst, ties0.get(tile)):
                free_a0[master] += 1
            rows.append((tile, inst, master, use))

    with open(os.path.join(out, "spare_map_a1.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["tile", "instance", "master", "use"])
        writer.writerows(rows)

    lines = ["Spare cells after A1", "", "Tiles with cells in use:", ""]
    by_tile = defaultdict(list)
    for tile, inst, master, use in rows:
        by_tile[tile].append((inst, master, use))
    width = max((len(tile) for tile in by_tile), default=8)
    for tile, cells in by_tile.items():
        used = [(inst, master, use) for inst, master, use in cells if use != "free"]
        if not used:
            continue
        free = sum(1 for cell in cells if cell[2] == "free")
        for number in CHANGES:
            names = [f"{inst} {master}" for inst, master, use in used if use == f"change {number}"]
            if names:
                lines.append(f"  {tile:<{width}}  change {number}  {', '.join(names)}")
        blocked = [f"{inst} {master}" for inst, master, use in used if use == "not free"]
        if blocked:
            lines.append(f"  {tile:<{width}}  not free  {', '.join(blocked)}")
        lines.append(f"  {tile:<{width}}  free      {free} of {len(cells)}")
    untouched = sum(1 for cells in by_tile.values() if all(cell[2] == "free" for cell in cells))
    lines += ["", f"{untouched} of {len(by_tile)} tiles have every cell free.", "",
              "Free cells by master:", "",
              f"  {'master':<12} {'A0':>6} {'A1':>6}"]
    for master in sorted(set(free_a0) | set(free_a1), key=natural):
        lines.append(f"  {master:<12} {free_a0[master]:>6} {free_a1[master]:>6}")
    lines.append(f"  {'total':<12} {sum(free_a0.values()):>6} {sum(free_a1.values()):>6}")
    with open(os.path.join(out, "spare_map_a1.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return free_a0, free_a1


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def write_report(path, args, g1, members, tie_offs, counts, tapped, others, moved, misfits):
    lines = [f"A0 netlist  {args.a0}", f"A1 netlist  {args.a1}", ""]
    for number, change in CHANGES.items():
        lines.append(f"Change {number}")
        lines.append("")
        lines.append(f"  {'master':<12} {'cells':>5} {'spec':>5}  kind")
        wanted = {name: count for name, count in WANTED.get(number, {}).items() if count}
        wanted.update(change["tie_offs"])
        for master in sorted(counts[number], key=natural):
            kind = "tie-off" if TIE_MASTER.search(CELL_PREFIX + master) else "spare"
            lines.append(f"  {master:<12} {counts[number][master]:>5} "
                         f"{wanted.get(STRENGTH.sub('', master), 0):>5}  {kind}")
        seen = {STRENGTH.sub("", master) for master in counts[number]}
        for name in sorted(set(wanted) - seen):
            lines.append(f"  {name:<12} {0:>5} {wanted[name]:>5}  missing")
        lines.append(f"  {'total':<12} {sum(counts[number].values()):>5} {sum(wanted.values()):>5}")
        tiles = sorted({tile_of(inst) for inst in members[number] if tile_of(inst)}, key=natural)
        lines += ["", f"  tiles        {' '.join(tiles) or 'none'}",
                  f"  kept nets    {' '.join(sorted(tapped[number], key=natural)) or 'none'}",
                  f"  other nets   {' '.join(sorted(others[number], key=natural)) or 'none'}",
                  f"  tie-offs     {' '.join(sorted(members[number] & tie_offs, key=natural)) or 'none'}",
                  f"  moved loads  {len(moved[number])}", "", "  cells:"]
        for inst in sorted(members[number], key=natural):
            lines.append(f"    {inst:<34} {short(g1.masters[inst])}")
        lines.append("")
    if misfits:
        lines.append("Changed cells outside both changes")
        lines.append("")
        lines += [f"  {item}" for item in misfits]
        lines.append("")
    lines.append("Checks")
    lines.append("")
    lines += [f"  {line}" for line in results]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells and tie-offs of the A1 changes.")
    parser.add_argument("--a0", required=True, help="routed A0 netlist")
    parser.add_argument("--a1", required=True, help="A1 netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file for pin directions")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    directions = read_directions(args.liberty)
    a0 = Netlist(args.a0)
    a1 = Netlist(args.a1)
    compare_cells(a0, a1)
    g0 = Graph(a0, directions)
    g1 = Graph(a1, directions)

    changed, ports = changed_cells(g0, g1)
    tiles0, ties0 = spare_tiles(g0)
    spares, tie_offs, loads, misfits = classify(g0, g1, changed, ports, tiles0, ties0)
    parts = group_changes(g0, g1, changed, spares, tie_offs, loads)
    members, tapped, others, moved, unassigned = assign_changes(parts, loads, g1)
    misfits += unassigned
    report(bool(spares), "changed",
           f"{len(changed) + len(ports)} changed: {plural(len(spares), 'spare')}, {plural(len(tie_offs), 'tie-off')}, "
           f"{plural(len(loads), 'moved load')}, {plural(len(parts), 'connected part')}")
    for item in misfits[:10]:
        report(False, "unassigned", item)
    if len(misfits) > 10:
        report(False, "unassigned", f"{len(misfits) - 10} more")
    if not misfits:
        report(True, "unassigned", "every changed cell belongs to change 1 or change 2")

    counts = check_counts(g1, members, tie_offs)
    free_a0, free_a1 = spare_map(g0, g1, members, args.out)
    report(sum(free_a0.values()) - sum(free_a1.values()) == sum(len(members[n] - tie_offs) for n in CHANGES),
           "spare map", f"{sum(free_a1.values())} spares free after A1 of {sum(free_a0.values())} in A0")
    write_report(os.path.join(args.out, "eco_count.rpt"), args, g1, members, tie_offs,
                 counts, tapped, others, moved, misfits)

    summary = ", ".join(f"change {n} {sum(counts[n].values())} cells" for n in CHANGES)
    if failures:
        print(f"eco_count: FAIL {summary}; failed: {' '.join(dict.fromkeys(failures))}")
        return 1
    print(f"eco_count: PASS {summary}, {sum(free_a1.values())} spares free")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"eco_count: FAIL not checked: {error}")
        sys.exit(2)
    except Exception as error:
        traceback.print_exc()
        print(f"eco_count: FAIL not checked: {type(error).__name__} {error}")
        sys.exit(2)
