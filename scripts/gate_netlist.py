# ------------------------------------------------------------------
# gate_netlist.py : flat gate netlist reader and scan chain tracer
# ------------------------------------------------------------------

import os
import re

TOKEN              = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT            = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS       = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}
LOCKUP             = re.compile(r"__dlxtn_\d+$")
TIE                = re.compile(r"__conb_\d+$")
TRANSPARENT        = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|dlygate\w*|dlymetal\w*"
                                r"|clkdlybuf\w*)_\d+$")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_\w*sync\.first_stage(\$|$)")
CLOCK_PINS         = ("CLK", "CLK_N", "GATE", "GATE_N")


def default_liberty():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                        "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")


def read_directions(paths):
    """Pin directions of every cell of the Liberty files, as {cell: {pin: dir}}."""
    cells = {}
    cell = pin = None
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = pin_re.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = direction_re.match(line)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
    return cells


def escape(name):
    """A name as Verilog source must spell it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.cells = {}
        self.aliases = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _net_list(tokens):
    """Nets of one connection: a name, a bit, a constant or a concatenation."""
    nets = []
    k = 0
    while k < len(tokens):
        token = tokens[k]
        if token in "{},":
            k += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if k + 1 < len(tokens) and tokens[k + 1] == "[":
            end = tokens.index("]", k + 1)
            name += "[" + "".join(tokens[k + 2:end]) + "]"
            k = end + 1
        else:
            k += 1
        nets.append(name)
    return nets


def read_netlist(path, top=None):
    """Modules of a structural netlist, or only the one named top."""
    text = COMMENT.sub(" ", open(path).read())
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "module":
            name = tokens[i + 1].lstrip("\\")
            module = Module(name)
            modules[name] = module
            i = tokens.index(";", i) + 1
            continue
        if token == "endmodule":
            if top is not None and module is not None and module.name == top:
                break
            module = None
            i += 1
            continue
        if module is None:
            i += 1
            continue
        end = tokens.index(";", i)
        if token in ("input", "output", "inout"):
            words = tokens[i + 1:end]
            msb = lsb = None
            if words and words[0] in DECLARATIONS:
                words = words[1:]
            if words and words[0] == "[":
                close = words.index("]")
                msb, lsb = (int(v) for v in "".join(words[1:close]).split(":"))
                words = words[close + 1:]
            for word in words:
                if word != ",":
                    name = word.lstrip("\\")
                    module.ports[name] = (token, msb, lsb)
                    module.port_order.append(name)
        elif token == "assign":
            words = tokens[i + 1:end]
            equal = words.index("=")
            left = _net_list(words[:equal])
            right = _net_list(words[equal + 1:])
            for a, b in zip(left, right):
                module.aliases[a] = b
        elif token in DECLARATIONS or token in ("parameter", "localparam", "timeunit", "timeprecision"):
            pass
        else:
            master = token
            k = i + 1
            if tokens[k] == "#":
                depth = 0
                while True:
                    depth += tokens[k] == "("
                    depth -= tokens[k] == ")"
                    k += 1
                    if depth == 0 and tokens[k - 1] == ")":
                        break
            inst = tokens[k].lstrip("\\")
            k += 2
            pins = {}
            while k < end:
                if tokens[k] == ".":
                    pin = tokens[k + 1]
                    depth = 0
                    start = k + 3
                    k += 2
                    while True:
                        depth += tokens[k] == "("
                        depth -= tokens[k] == ")"
                        k += 1
                        if depth == 0:
                            break
                    pins[pin] = _net_list(tokens[start:k - 1])
                else:
                    k += 1
            module.cells[inst] = (master, pins)
        i = end + 1
    if top is not None:
        if top not in modules:
            raise SystemExit(f"{path}: no module {top}")
        return modules[top]
    return modules


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        unknown = set()
        self.macro_nets = set()
        for inst, (master, pins) in module.cells.items():
            pin_dirs = directions.get(master)
            if pin_dirs is None:
                unknown.add(master)
                for nets in pins.values():
                    self.macro_nets.update(self.resolve(net) for net in nets)
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = self.resolve(nets[0])
                self.pin_net[inst, pin] = net
                if pin_dirs.get(pin) == "output":
                    self.driver[net] = (inst, pin)
                elif pin_dirs.get(pin) == "input":
                    self.loads.setdefault(net, []).append((inst, pin))
        self.unknown_masters = sorted(unknown)
        self.input_ports = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    self.input_ports[self.resolve(bit)] = bit

    def resolve(self, net):
        seen = 0
        while net in self.module.aliases and seen < 64:
            net = self.module.aliases[net]
            seen += 1
        return net

    def master(self, inst):
        return self.module.cells[inst][0]

    def net(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def inputs(self, inst):
        master = self.master(inst)
        return [pin for pin, d in self.directions.get(master, {}).items()
                if d == "input" and (inst, pin) in self.pin_net]

    def output(self, inst):
        master = self.master(inst)
        for pin, d in self.directions.get(master, {}).items():
            if d == "output" and (inst, pin) in self.pin_net:
                return pin
        return None

    def is_scan_flop(self, inst):
        pins = self.directions.get(self.master(inst), {})
        return "SCD" in pins and "SCE" in pins

    def clock_pin(self, inst):
        pins = self.directions.get(self.master(inst), {})
        return next((pin for pin in CLOCK_PINS if pin in pins), None)

    def clock_domain(self, inst):
        """The clock port behind a clock pin, through buffers, inverters
        and clock gates, with ':fall' for an odd number of inversions."""
        pin = self.clock_pin(inst)
        if pin is None:
            return None
        falling = pin.endswith("_N")
        net = self.net(inst, pin)
        for _ in range(64):
            if net is None:
                return None
            if net in self.input_ports:
                return self.input_ports[net] + (":fall" if falling else "")
            if net not in self.driver:
                return None
            cell, out_pin = self.driver[net]
            if out_pin == "GCLK":
                net = self.net(cell, "CLK")
                continue
            inputs = self.inputs(cell)
            if len(inputs) != 1:
                return None
            if "inv" in self.master(cell):
                falling = not falling
            net = self.net(cell, inputs[0])
        return None

    # An SRAM output or an input port drives a net that no cell of the
    # library drives, so only a net that neither reaches is undriven.
    def samples_constant(self, inst):
        net = self.net(inst, "D")
        if net is not None and (net in self.input_ports or net in self.macro_nets):
            return False
        if net is None or net not in self.driver:
            return True
        cell, _ = self.driver[net]
        return TIE.search(self.master(cell)) is not None

    def is_synchronizer_first(self, inst):
        if SYNCHRONIZER_FIRST.search(inst):
            return True
        return self.samples_constant(inst) and not inst.startswith("spare_")

    # --------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------

    def next_links(self, net, scan_out):
        """Scan inputs, lockup latches and the scan output that a net
        reaches through buffers and inverters, with the inversions."""
        found = []
        frontier = [(net, 0, [])]
        visited = set()
        while frontier:
            net, inversions, via = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == scan_out:
                found.append(("end", None, inversions, via))
            for inst, pin in self.loads.get(net, []):
                master = self.master(inst)
                if pin == "SCD" and self.is_scan_flop(inst):
                    found.append(("flop", inst, inversions, via))
                elif pin == "D" and LOCKUP.search(master):
                    found.append(("lockup", inst, inversions, via))
                elif TRANSPARENT.search(master) and len(self.inputs(inst)) == 1:
                    out_pin = self.output(inst)
                    if out_pin is not None:
                        flip = 1 if "inv" in master else 0
                        frontier.append((self.net(inst, out_pin), inversions + flip, via + [inst]))
        return found

    def trace_chain(self, chain):
        """Elements from scan_in[chain] to scan_out[chain]: a list of
        (kind, instance, domain, inversions) and the problems met."""
        elements = []
        problems = []
        scan_in = self.resolve(f"scan_in[{chain}]")
        scan_out = self.resolve(f"scan_out[{chain}]")
        net = scan_in
        ended = False
        for _ in range(len(self.module.cells) + 1):
            links = self.next_links(net, scan_out)
            if len(links) != 1:
                what = "stops" if not links else f"branches to {len(links)} links"
                problems.append(f"chain {chain} {what} after {len(elements)} elements")
                break
            kind, inst, inversions, _ = links[0]
            if kind == "end":
                ended = True
                if inversions % 2:
                    problems.append(f"chain {chain} inverts into scan_out")
                break
            elements.append((kind, inst, self.clock_domain(inst), inversions))
            net = self.net(inst, "Q")
            if net is None:
                problems.append(f"chain {chain} stops at {inst}, whose Q is open")
                break
        if not ended and not problems:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        return elements, problems
