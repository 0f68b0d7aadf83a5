# ------------------------------------------------------------------
# kept_nets.py : kept respin nets in a flat gate netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import gate_netlist

# Kept nets, Map Cache Specification section 11.2
KEPT_NETS = [
    # net                    instance   width
    ("eligible_way",        "u_victim", 8),
    ("way_valid",           "u_victim", 8),
    ("request_function",    "u_victim", 4),
    ("way_owner",           "u_victim", 32),
    ("at_quota",            "u_victim", 16),
    ("victim_owner",        "u_victim", 4),
    ("evict_strobe",        "u_victim", 1),
    ("install_quota_evict", "u_victim", 1),
    ("event_clear_pulse",   "u_regs",   1),
    ("write_data[3]",       "u_regs",   1),
    ("event_reserved",      "u_regs",   1),
]

TOP_MODULE    = "mapcache"
DROP_SUFFIX   = "_dropped"
STANDARD_CELL = "sky130_fd_sc_hd__"
TOKEN         = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT       = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
CONSTANT      = re.compile(r"(\d*)'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+$")
NAME          = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
PORTS         = {"input", "output", "inout"}
DECLARATIONS  = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}
KEYWORDS      = PORTS | DECLARATIONS | {"module", "endmodule", "assign"}

failures = []


class ParseError(Exception):
    pass


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}")
    if not ok:
        failures.append(name.split("/", 1)[1])


def note(name, detail):
    print(f"INFO  {name:<26} {detail}")


def stop(reason):
    print(f"kept_nets: not checked, {reason}")
    sys.exit(1)


def bit_names(net, instance, width):
    path = f"{instance}.{net}" if instance else net
    if width == 1:
        return [(None, path)]
    return [(i, f"{path}[{i}]") for i in range(width)]


def index_ranges(indices):
    """Bit indices as Verilog ranges, highest first: [7:4] [1]."""
    runs = []
    for i in sorted(indices, reverse=True):
        if runs and runs[-1][1] == i + 1:
            runs[-1][1] = i
        else:
            runs.append([i, i])
    return " ".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in runs)


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

class Netlist:
    """Nets of the top module: declared bits, cell pins on each bit,
    and the bits that assignments join or tie to constants."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.cells = {}
        self.declared = set()
        self.ranges = {}
        self.pins = {}
        self.connected = set()
        self.parent = {}
        self.joined = set()
        self.constants = set()
        self.found_top = False
        with open(path) as handle:
            self.text = handle.read()
        blanked = COMMENT.sub(lambda m: "\n" * m.group().count("\n"), self.text)
        self.tokens = [(m.group(), m.start()) for m in TOKEN.finditer(blanked)]
        self.i = 0
        self.parse()
        if not self.found_top:
            raise ParseError(f"{path}: no module {top}")

    # Token stream

    def error(self, message):
        pos = self.tokens[self.i][1] if self.i < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, pos) + 1
        return ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.i][0] if self.i < len(self.tokens) else None

    def take(self):
        if self.i >= len(self.tokens):
            raise self.error("unexpected end of file")
        token = self.tokens[self.i][0]
        self.i += 1
        return token

    def found(self):
        token = self.peek()
        return "end of file" if token is None else f"'{token}'"

    def expect(self, value):
        if self.peek() != value:
            raise self.error(f"expected '{value}', found {self.found()}")
        self.take()

    def name(self):
        token = self.peek()
        if token is None or not NAME.match(token) or token in KEYWORDS:
            raise self.error(f"expected a name, found {self.found()}")
        self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.peek()
        if token is None or not token.isdigit():
            raise self.error(f"expected a number, found {self.found()}")
        self.take()
        return int(token)

    def bit_range(self):
        self.expect("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.expect("]")
        return msb, lsb

    # Statements

    def parse(self):
        while self.peek() is not None:
            self.expect("module")
            module = self.name()
            keep = module == self.top
            self.found_top |= keep
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    self.name()
                    if self.peek() == ",":
                        self.take()
                self.take()
            self.expect(";")
            while self.peek() != "endmodule":
                self.statement(keep)
            self.take()

    def statement(self, keep):
        token = self.peek()
        if token in PORTS or token in DECLARATIONS:
            self.declaration(keep)
        elif token == "assign":
            self.assignment(keep)
        elif token is not None and NAME.match(token) and token not in KEYWORDS:
            self.instance(keep)
        else:
            raise self.error(f"unexpected {self.found()}")

    def declaration(self, keep):
        self.take()
        if self.peek() in DECLARATIONS:
            self.take()
        span = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if keep:
                if span is None:
                    self.declared.add(name)
                else:
                    self.ranges[name] = span
                    self.declared.update(self.expand(name, span))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def assignment(self, keep):
        self.take()
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            if len(left) != len(right):
                raise self.error(f"assignment of {len(right)} bits to {len(left)}")
            if keep:
                for a, b in zip(left, right):
                    if a is None:
                        raise self.error("assignment to a constant")
                    if b is None:
                        self.constants.add(a)
                    else:
                        self.join(a, b)
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def instance(self, keep):
        master = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        inst = self.name()
        if self.peek() == "[":
            raise self.error(f"instance array {inst}")
        self.expect("(")
        if keep:
            self.cells[inst] = master
        while self.peek() != ")":
            if self.peek() not in (".", None):
                raise self.error(f"connection by position on {inst}")
            self.expect(".")
            pin = self.name()
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if keep and nets:
                self.connected.add(inst)
            if keep:
                for net in nets:
                    if net is not None:
                        self.pins.setdefault(net, []).append((inst, master, pin))
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                raise self.error(f"expected ',' or ')', found {self.found()}")
        self.take()
        self.expect(";")

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += (token == "(") - (token == ")")

    # Expressions, as bit names most significant first; None for a constant bit

    def expression(self):
        if self.peek() != "{":
            return self.primary()
        self.take()
        bits = []
        while True:
            bits += self.expression()
            if self.peek() != ",":
                break
            self.take()
        self.expect("}")
        return bits

    def primary(self):
        token = self.peek()
        constant = CONSTANT.match(token) if token is not None else None
        if constant:
            self.take()
            size = constant.group(1)
            return [None] * (int(size) if size else 1)
        if token is not None and token.isdigit():
            self.take()
            return [None]
        name = self.name()
        if self.peek() == "[":
            return self.expand(name, self.bit_range())
        if name in self.ranges:
            return self.expand(name, self.ranges[name])
        return [name]

    @staticmethod
    def expand(name, span):
        msb, lsb = span
        step = 1 if lsb >= msb else -1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # Bits joined by assignments

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        self.joined.update((a, b))
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def members(self, net):
        root = self.root(net)
        return [n for n in self.joined if self.root(n) == root]

    def exists(self, net):
        return net in self.declared or net in self.pins or net in self.joined

    def connections(self, net):
        if net not in self.joined:
            return list(self.pins.get(net, []))
        return [pin for member in self.members(net) for pin in self.pins.get(member, [])]


# ------------------------------------------------------------------
# Dropped net copy
# ------------------------------------------------------------------

def drop_copy(path, out_dir, net, instance):
    """A copy of the netlist with every bit of one kept net renamed, and
    the number of references renamed."""
    base, index = re.fullmatch(r"(.+?)(\[\d+\])?", net).groups()
    path_name = f"{instance}.{base}" if instance else base
    select = re.escape(index) if index else r"(?:\[\d+\])?"
    pattern = re.compile(r"\\" + re.escape(path_name) + r"(" + select + r")(?=\s)")
    with open(path) as handle:
        text = handle.read()
    copy, count = pattern.subn(lambda m: "\\" + path_name + DROP_SUFFIX + m.group(1), text)
    os.makedirs(out_dir, exist_ok=True)
    copy_path = os.path.join(out_dir, "netlist.v")
    with open(copy_path, "w") as handle:
        handle.write(copy)
    return copy_path, count


# ------------------------------------------------------------------
# Kept net checks
# ------------------------------------------------------------------

def check_net(netlist, directions, net, instance, width):
    missing = []
    undriven = []
    unknown = []
    tied = {}
    for index, bit in bit_names(net, instance, width):
        label = index if index is not None else 0
        if not netlist.exists(bit):
            missing.append(label)
            continue
        drivers = []
        opaque = False
        for inst, master, pin in netlist.connections(bit):
            if master not in directions:
                opaque = True
            elif directions[master].get(pin) == "output":
                drivers.append((inst, master, pin))
        if not drivers:
            (unknown if opaque else undriven).append(label)
            continue
        ties = [d for d in drivers if gate_netlist.TIE.search(d[1])]
        if ties and len(ties) == len(drivers):
            tied[label] = "high" if ties[0][2] == "HI" else "low"

    name = f"kept/{net}"
    path = f"{instance}.{net}" if instance else net

    def where(indices):
        return path if width == 1 else f"{path}{index_ranges(indices)}"

    if missing or undriven or unknown:
        problems = []
        if missing:
            problems.append(f"missing {where(missing)}")
        if undriven:
            problems.append(f"no driver on {where(undriven)}")
        if unknown:
            problems.append(f"only cells without pin directions on {where(unknown)}")
        report(False, name, ", ".join(problems))
        return

    detail = f"{width} bit{'s' if width > 1 else ''}, driven"
    if tied:
        levels = sorted(set(tied.values()))
        if width == 1:
            detail += f", tied {levels[0]}"
        else:
            detail += f", tied {'/'.join(levels)} on {index_ranges(tied)}"
    report(True, name, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", default=TOP_MODULE)
    parser.add_argument("--drop", metavar="NET")
    parser.add_argument("--out")
    args = parser.parse_args()

    kept = {net: (instance, width) for net, instance, width in KEPT_NETS}
    if args.drop is not None and args.drop not in kept:
        stop(f"{args.drop} is not a kept net")
    if args.drop is not None and args.out is None:
        stop("--drop needs --out")

    libraries = args.liberty or [gate_netlist.default_liberty()]
    netlist_path = args.netlist
    try:
        directions = gate_netlist.read_directions(libraries)
        if args.drop is not None:
            instance, _ = kept[args.drop]
            netlist_path, count = drop_copy(args.netlist, args.out, args.drop, instance)
            if count == 0:
                stop(f"nothing named {instance}.{args.drop} to drop in {args.netlist}")
            print(f"DROP  kept/{args.drop:<21} {count} references renamed in {netlist_path}")
        netlist = Netlist(netlist_path, args.top)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        stop(str(error))

    # Cells without pin directions; taps and fill connect nothing
    wired = {m for inst, m in netlist.cells.items() if inst in netlist.connected}
    standard = sorted({m for m in wired if m.startswith(STANDARD_CELL)} - set(directions))
    if standard:
        stop(f"no Liberty pins for {' '.join(standard[:4])}" + (" ..." if len(standard) > 4 else ""))
    opaque = sorted(wired - set(directions))
    note("netlist", f"{netlist_path}, {len(netlist.cells)} cells, {len(netlist.declared)} declared bits")
    if opaque:
        note("liberty", f"no pin directions for {' '.join(opaque)}")

    for net, instance, width in KEPT_NETS:
        check_net(netlist, directions, net, instance, width)

    if failures:
        print(f"kept_nets: {len(failures)} of {len(KEPT_NETS)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("kept_nets: all passed")


main()
