# ============================================================================
# pair.py
# Paired model of the original and mutated RTL
# ============================================================================

import os
from pyosys import libyosys as ys

ID = ys.IdString
serial = [0]


def new_name(stem):
    serial[0] += 1
    return ID(f"$formal${stem}${serial[0]}")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for lhs, rhs in module.connections():
            for a, b in zip(lhs.to_sigbit_vector(), rhs.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b

    def __call__(self, signal):
        return self.find(bit_key(signal.to_sigbit_vector()[0]))


def pin(cell, name):
    return cell.getPort(ID("\\" + name))


def add_port(module, name, signal, output):
    wire = module.addWire(ID("\\" + name), signal.size())
    if output:
        wire.port_output = True
        module.connect(ys.SigSpec(wire), signal)
    else:
        wire.port_input = True
        module.connect(signal, ys.SigSpec(wire))


# ----------------------------------------------------------------------------
# One design, flat
# ----------------------------------------------------------------------------

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe",
           "$dffsr": "$dffsre"}


def prepare(tag, source_list, out):
    design = ys.Design()
    for command in (f"read_slang --ignore-assertions --top mapcache -f {source_list}",
                    "hierarchy -top mapcache", "proc", "flatten", "opt_clean", "memory_map",
                    "opt_clean", "setundef -zero"):
        ys.run_pass(command, design)
    module = design.module(ID("\\mapcache"))
    alias = Aliases(module)
    clk = alias(ys.SigSpec(module.wire(ID("\\clk"))))

    # Clock gates
    # A register behind a gate takes the gate's clock and GATE or SCE as its
    # enable. The latch of the cell holds that value through the low phase,
    # so the register loads at exactly the same edges.
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\sky130_fd_sc_hd__sdlclkp_1":
            gates[alias(pin(cell, "GCLK"))] = cell

    gated = 0
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff():
            continue
        clock, enable = pin(cell, "CLK"), None
        while alias(clock) in gates:
            gate = gates[alias(clock)]
            term = module.Or(new_name("enable"), pin(gate, "GATE"), pin(gate, "SCE"))
            enable = term if enable is None else module.And(new_name("enable"), enable, term)
            clock = pin(gate, "CLK")
        if enable is None:
            continue
        if cell.type.str() in ENABLED:
            cell.type = ID(ENABLED[cell.type.str()])
        else:
            own = pin(cell, "EN")
            if cell.getParam(ID("\\EN_POLARITY")).as_int() == 0:
                own = module.Not(new_name("enable"), own)
            enable = module.And(new_name("enable"), own, enable)
        cell.setPort(ID("\\EN"), enable)
        cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ID("\\CLK"), clock)
        gated += 1
    for gate in gates.values():
        module.remove(gate)

    # Registers of pclk and dclk
    # Each becomes an input shared by both designs, and its pins become
    # outputs that the miter compares. Data counts only while enabled.
    cut = 0
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff() or alias(pin(cell, "CLK")) == clk:
            continue
        q = pin(cell, "Q")
        name = "cut." + ys.log_signal(q).replace(" ", "")
        cell.setPort(ID("\\Q"), ys.SigSpec(module.addWire(new_name("open"), q.size())))
        add_port(module, name + ".Q", q, output=False)
        pins = cell.connections()
        for port, signal in pins.items():
            port = port.str()[1:]
            if port in ("Q", "CLK"):
                continue
            if port == "D" and ID("\\EN") in pins:
                signal = module.Mux(new_name("data"), ys.SigSpec(ys.Const(0, signal.size())),
                                    signal, pin(cell, "EN"))
            add_port(module, f"{name}.{port}", signal, output=True)
        module.remove(cell)
        cut += 1

    # Macros and tie cell
    # Their outputs are shared inputs and their input pins compared outputs.
    boxes = 0
    for cell in list(module.cells_.values()):
        if not cell.type.str().startswith("\\sky130_"):
            continue
        box = design.module(cell.type)
        for port, signal in cell.connections().items():
            add_port(module, "box." + cell.name.str()[1:] + "." + port.str()[1:], signal,
                     output=not box.wire(port).port_output)
        module.remove(cell)
        boxes += 1

    module.fixup_ports()
    print(f"pair: {tag}: {gated} registers behind gates, {cut} registers cut, {boxes} cells cut")
    for command in (f"rename mapcache {tag}", "delete A:blackbox", f"hierarchy -top {tag}",
                    f"write_rtlil {out}/{tag}.il"):
        ys.run_pass(command, design)


# ----------------------------------------------------------------------------
# Miter and relations between the two designs
# ----------------------------------------------------------------------------

def relate(out):
    design = ys.Design()
    for command in (f"read_rtlil {out}/gold.il", f"read_rtlil {out}/gate.il",
                    "miter -equiv -flatten -make_assert gold gate pair", "hierarchy -top pair"):
        ys.run_pass(command, design)
    module = design.module(ID("\\pair"))
    one = ys.SigSpec(ys.Const(1, 1))

    def wire(name):
        return ys.SigSpec(module.wire(ID("\\gold." + name)))

    registers = {"gold": {}, "gate": {}}
    for cell in list(module.cells_.values()):
        if cell.is_builtin_ff():
            q = ys.log_signal(pin(cell, "Q"))
            registers[q[1:5]][q[6:]] = cell

    # Registers that may differ, and when they must agree
    count = wire("u_issue.order_count")
    conditions = {
        "u_issue.slot_port": wire("u_issue.slot_kind").extract(0, 1),
        "u_lookup.r_port":   wire("u_lookup.r_request"),
        "u_lookup.c_port":   wire("u_lookup.c_request"),
        "u_lookup.d_port":   wire("u_lookup.d_respond"),
        "u_lookup.o_port":   wire("u_lookup.o_respond"),
    }

    # The park order is one vector with entry 0 at its top.
    for e in range(12):
        low = 2 * (11 - e)
        live = module.Lt(new_name("live"), ys.SigSpec(ys.Const(e, 4)), count)
        conditions[f"u_issue.order [{low + 1}:{low}]"] = live

    # Every other register is shared: the mutant reads the original's, and
    # both must compute the same next value. Data counts only while enabled.
    initial = module.Initstate(new_name("initial"))
    shared = 0
    for name, cell in registers["gold"].items():
        other = registers["gate"].pop(name)
        label = name.replace(" ", "")
        if name in conditions:
            same = module.Eq(new_name("same"), pin(cell, "Q"), pin(other, "Q"))
            module.addAssume(ID(f"\\start:{label}"), same, initial)
            module.addAssert(ID(f"\\equal:{label}"), same, conditions.pop(name))
            continue
        pins = cell.connections()
        for port, signal in pins.items():
            port = port.str()[1:]
            if port in ("Q", "CLK"):
                continue
            mine = signal
            theirs = pin(other, port)
            if port == "D" and ID("\\EN") in pins:
                zero = ys.SigSpec(ys.Const(0, signal.size()))
                mine = module.Mux(new_name("data"), zero, mine, pin(cell, "EN"))
                theirs = module.Mux(new_name("data"), zero, theirs, pin(other, "EN"))
            same = module.Eq(new_name("same"), mine, theirs)
            module.addAssert(ID(f"\\next:{label}.{port}"), same, one)
        q = pin(other, "Q")
        module.remove(other)
        module.connect(q, pin(cell, "Q"))
        shared += 1
    assert not conditions and not registers["gate"], (conditions, registers["gate"])

    for name in ("order_ok", "queues_ok", "span_ok", "requests_ok", "replay_ok"):
        module.addAssert(ID(f"\\order:{name}"), wire("u_order_check." + name), one)
    module.addAssume(ID("\\order:reset_ok"), wire("u_order_check.reset_ok"), one)
    module.addAssume(ID("\\order:functional_ok"), wire("u_order_check.functional_ok"), one)

    print(f"pair: {len(registers['gold'])} register pairs, {shared} shared")
    for command in ("opt_clean", "opt_merge", "opt_expr", "opt_clean", "stat",
                    f"write_rtlil {out}/pair.il"):
        ys.run_pass(command, design)


out = os.environ["PAIR_OUT"]
prepare("gold", os.environ["PAIR_GOLD"], out)
prepare("gate", os.environ["PAIR_GATE"], out)
relate(out)
