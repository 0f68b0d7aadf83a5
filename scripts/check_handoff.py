#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py : ports, arcs and files of the hand-off views
# ------------------------------------------------------------------
# python3 scripts/check_handoff.py --dir HANDOFF/a0 --logs LOGS/a0 --revision a0

import argparse
import os
import re
import sys

TOP          = "mapcache"
CORNERS      = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
RC_CORNERS   = ("min", "nom", "max")
MODES        = {"func": {"clk", "pclk", "dclk"}, "shift": {"clk"}}
SUPPLIES     = {"VDD": "POWER", "VSS": "GROUND"}

# The kit's ff cells switch about 2.5 times faster than its ss cells, while
# the RC corners move wire delay by a few percent. A fast model written with
# the slow library lands within a few percent of the slow model, so every
# fast clock-to-output must stay under this share of the slow one.
FAST_SLOW_RATIO = 0.75


REVISIONS = ("a0", "a1", "b0")


def arcs(clock, *types):
    return {(clock, kind) for kind in types}


# Ports by interface: name pattern, direction, the sets of arcs that the
# functional model may give each pin, and the revisions that a row is
# limited to. Scan chains start and end in different domains, though never
# end in dclk, whose scan_out would not be timed against clk.
INTERFACES = [
    ("clock clk",        r"clk",                "input",
     [arcs("clk", "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")]),
    ("clock dclk",       r"dclk",               "input",
     [arcs("dclk", "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")]),
    ("clock pclk",       r"pclk",               "input",
     [arcs("pclk", "min_pulse_width", "min_clock_tree_path", "max_clock_tree_path")]),
    ("FTL, AXI4 in",     r"(ftl\d_|m_axi_)\w+", "input",  [arcs("clk", "setup_rising", "hold_rising")]),
    ("FTL, AXI4 out",    r"(ftl\d_|m_axi_)\w+", "output", [arcs("clk", "rising_edge")]),
    ("AXI4-Lite in",     r"s_axil_\w+",         "input",  [arcs("pclk", "setup_rising", "hold_rising")]),
    ("AXI4-Lite out",    r"s_axil_\w+",         "output", [arcs("pclk", "rising_edge")]),
    ("pass-through in",  r"pt_in_\w+",          "input",  [arcs("dclk", "setup_rising", "hold_rising")]),
    ("pass-through out", r"pt_out_\w+",         "output", [arcs("dclk", "rising_edge")]),
    ("reset",            r"rst_n",              "input",
     [arcs("clk", "setup_rising") | arcs("pclk", "setup_rising") | arcs("dclk", "setup_rising")], ("a0", "a1")),
    ("reset",            r"rst_n",              "input",
     [arcs("clk", "setup_rising") | arcs("pclk", "setup_rising")], ("b0",)),
    ("pass-through reset", r"pt_rst_n",         "input",  [arcs("dclk", "setup_rising")], ("b0",)),
    ("scan controls",    r"scan_en|scan_mode",  "input",  [set()]),
    ("scan in",          r"scan_in",            "input",
     [arcs(clock, "setup_rising", "hold_rising") for clock in ("clk", "pclk", "dclk")]),
    ("scan out",         r"scan_out",           "output", [arcs("clk", "rising_edge"), arcs("pclk", "rising_edge")]),
]

failures = []
checks = 0


def report(ok, name, detail):
    global checks
    checks += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures.append(name)


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


# ------------------------------------------------------------------
# Netlist and LEF
# ------------------------------------------------------------------

def netlist_ports(path):
    """{bit name: direction} of the top module's port declarations."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|reg|assign)\b", line) or re.match(r"\s*sky130", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not match:
                continue
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def idle_ports(path, ports):
    """Outputs driven only by a tie cell and inputs that nothing reads,
    which have no arc in a timing model."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    loads = {}
    for statement in body.split(";"):
        instance = re.match(r"\s*(sky130\w+)\s+\S+\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        for _, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(2)):
            if net in ports:
                loads.setdefault(net, set()).add(instance.group(1))
    idle = set()
    for port, direction in ports.items():
        cells = loads.get(port, set())
        if direction == "input" and not cells:
            idle.add(port)
        elif direction == "output" and cells and all(cell.endswith("__conb_1") for cell in cells):
            idle.add(port)
    return idle


def lef_macro(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["size"] is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None}
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def liberty_groups(path):
    """The file as nested groups: {'type', 'name', 'attrs', 'groups'}."""
    root = {"type": "", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = re.sub(r"/\*.*?\*/", "", raw).strip()
            if pending:
                line = pending + line
                pending = ""
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            if not line:
                continue
            opened = re.match(r"([\w]+)\s*\(([^)]*)\)\s*\{$", line)
            if opened:
                group = {"type": opened.group(1), "name": opened.group(2).strip().strip('"'),
                         "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                continue
            if line == "}":
                stack.pop()
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", line)
            if attribute:
                stack[-1]["attrs"][attribute.group(1)] = attribute.group(2).strip('"')
                continue
            complex_attr = re.match(r"(\w+)\s*\((.*)\)\s*;$", line)
            if complex_attr:
                stack[-1]["attrs"][complex_attr.group(1)] = complex_attr.group(2)
                continue
            raise ValueError(f"{path}: line not understood: {raw.strip()[:80]}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def first_value(group):
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", group["attrs"].get("values", ""))
    if not numbers:
        raise ValueError(f"{group['type']} without values")
    return float(numbers[0])


def liberty_model(path):
    root = liberty_groups(path)
    if len(root["groups"]) != 1 or root["groups"][0]["type"] != "library":
        raise ValueError(f"{path}: not one library")
    library = root["groups"][0]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    model = {"library": library["name"], "cell": cells[0]["name"],
             "temperature": float(library["attrs"]["nom_temperature"]),
             "voltage": float(library["attrs"]["nom_voltage"]), "pins": {}}

    def add_pin(pin, direction):
        entry = {"direction": pin["attrs"].get("direction", direction), "arcs": set(), "late": {}}
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            related = timing["attrs"].get("related_pin", pin["name"])
            kind = timing["attrs"].get("timing_type", "combinational")
            entry["arcs"].add((related, kind))
            # Early times stand in the groups that carry an sdf_cond.
            if kind == "rising_edge" and "sdf_cond" not in timing["attrs"]:
                tables = [first_value(group) for group in timing["groups"]
                          if group["type"] in ("cell_rise", "cell_fall")]
                if tables:
                    entry["late"][related] = max(tables)
        model["pins"][pin["name"]] = entry

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add_pin(group, None)
        elif group["type"] == "bus":
            for pin in group["groups"]:
                if pin["type"] == "pin":
                    add_pin(pin, group["attrs"].get("direction"))
    return model


def corner_figures(corner):
    match = re.match(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)$", corner)
    temperature = -int(match.group(3)) if match.group(2) else int(match.group(3))
    return temperature, int(match.group(4)) + int(match.group(5)) / 100


# ------------------------------------------------------------------
# SPEF, constraints and read-back logs
# ------------------------------------------------------------------

def spef_summary(path):
    design = None
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    return design, nets, total


def readback(log_path, sdc_path, mode, allowed):
    """Problems found in the log of a session that read the SDC alone."""
    problems = []
    clocks = set()
    read = False
    in_table = False
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("constraints read: ") and \
                    os.path.realpath(line.split()[2]) == os.path.realpath(sdc_path):
                read = True
            if re.search(r"\b(WARNING|ERROR)\b|^Error", line):
                if not any(re.search(pattern, line) for pattern in allowed):
                    problems.append(line.strip())
            if line.startswith("Clock ") and "Period" in line:
                in_table = True
                continue
            if in_table:
                words = line.split()
                if words and not words[0].startswith("-"):
                    if len(words) < 4:
                        in_table = False
                    else:
                        clocks.add(words[0])
    if not read:
        problems.append(f"no read of {sdc_path} in {log_path}")
    if clocks != MODES[mode]:
        problems.append(f"clocks {sorted(clocks)} where {sorted(MODES[mode])} are expected")
    return problems


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--revision", required=True, choices=REVISIONS)
    parser.add_argument("--gds", action="store_true", help="also read the GDS outline")
    parser.add_argument("--allow-warning", action="append", default=[],
                        help="pattern of a warning that a read-back log may hold")
    args = parser.parse_args()
    folder = args.dir

    def path(name):
        return os.path.join(folder, name)

    # Files of the revision
    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v"]
    expected += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    expected += [f"{TOP}_{rc}.spef" for rc in RC_CORNERS]
    expected += [f"{TOP}_{mode}.sdc" for mode in MODES]
    expected.append("scan_chains.rpt")
    if args.revision == "a1":
        expected.append("eco_a1.tcl")
    missing = [name for name in expected if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    map_dir = path("spare_map")
    map_files = os.listdir(map_dir) if os.path.isdir(map_dir) else []
    if not any(name.endswith(".csv") and os.path.getsize(os.path.join(map_dir, name)) for name in map_files):
        missing.append("spare_map/")
    report(not missing, "files", f"{len(expected) + 1 - len(missing)} of {len(expected) + 1} present"
           + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return

    # Ports of the netlists and the abstract
    ports = netlist_ports(path(f"{TOP}.v"))
    report(len(ports) > 0 and not any(name in ports for name in SUPPLIES),
           "netlist ports", f"{len(ports)} port bits, no supply port")
    idle = idle_ports(path(f"{TOP}.v"), ports)
    pg_ports = netlist_ports(path(f"{TOP}_pg.v"))
    extra = sorted(set(pg_ports) - set(ports))
    report(extra == sorted(SUPPLIES) and all(pg_ports.get(name) == ports[name] for name in ports),
           "supply netlist ports", f"adds {' '.join(extra) or 'nothing'}")

    lef = lef_macro(path(f"{TOP}.lef"))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_ok = all(lef["pins"].get(name, {}).get("use") == use for name, use in SUPPLIES.items())
    lef_diff = set(signal_pins) ^ set(ports)
    report(lef["name"] == TOP and not lef_diff and supply_ok
           and all(signal_pins[name]["direction"] == ports[name] for name in ports),
           "LEF pins", f"macro {lef['name']}, size {lef['size'][0]} x {lef['size'][1]} um, "
           f"{len(signal_pins)} signal pins, supplies {'on' if supply_ok else 'MISSING'}"
           + (f", differ: {' '.join(sorted(lef_diff)[:6])}" if lef_diff else ""))

    if args.gds:
        import klayout.db as db
        layout = db.Layout()
        layout.read(path(f"{TOP}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox()
        size = (round(box.width(), 3), round(box.height(), 3))
        report(tops == [TOP] and size == lef["size"], "GDS outline",
               f"top cells {' '.join(tops)}, {size[0]} x {size[1]} um")

    # Timing models
    models = {}
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
        try:
            models[corner] = liberty_model(path(name))
        except (ValueError, KeyError) as error:
            report(False, f"model {corner}", f"unreadable: {error}")
            continue
        model = models[corner]
        temperature, voltage = corner_figures(corner)
        report(model["library"] == f"{TOP}_{corner}" and model["cell"] == TOP
               and model["temperature"] == temperature and abs(model["voltage"] - voltage) < 1e-6,
               f"model {corner}", f"library {model['library']}, cell {model['cell']}, "
               f"{model['voltage']:.2f} V, {model['temperature']:g} C")

        pins = model["pins"]
        pin_diff = set(pins) ^ set(ports)
        wrong_direction = [name for name in ports if name in pins and pins[name]["direction"] != ports[name]]
        report(not pin_diff and not wrong_direction, f"ports {corner}",
               f"{len(pins)} pins" + (f", differ: {' '.join(sorted(pin_diff)[:6])}" if pin_diff else "")
               + (f", direction: {' '.join(wrong_direction[:6])}" if wrong_direction else ""))

        unmatched = []
        bad_arcs = []
        counts = {}
        for port in sorted(pins):
            pin = pins[port]
            if port in idle:
                counts["tied or unread"] = counts.get("tied or unread", 0) + 1
                if pin["arcs"]:
                    bad_arcs.append(f"{port} tied or unread {sorted(pin['arcs'])}")
                continue
            rule = next((rule for rule in INTERFACES
                         if re.fullmatch(rule[1], base(port)) and rule[2] == pin["direction"]
                         and args.revision in (rule[4:] or [REVISIONS])[0]), None)
            if rule is None:
                unmatched.append(port)
                continue
            label, _, _, allowed = rule[:4]
            counts[label] = counts.get(label, 0) + 1
            if pin["arcs"] not in allowed:
                bad_arcs.append(f"{port} {sorted(pin['arcs'])}")
        report(not unmatched and not bad_arcs, f"arcs {corner}",
               ", ".join(f"{label} {count}" for label, count in counts.items())
               + (f", no interface: {' '.join(unmatched[:6])}" if unmatched else "")
               + (f", wrong arcs: {'; '.join(bad_arcs[:3])}" if bad_arcs else ""))

    # Clock-to-output across the corners
    if len(models) == len(CORNERS):
        slow, typical, fast = (models[corner] for corner in CORNERS)
        outputs = [(port, clock) for port, pin in slow["pins"].items() for clock in pin["late"]]
        absent = []
        inverted = []
        worst = 0.0
        for port, clock in outputs:
            times = [model["pins"].get(port, {}).get("late", {}).get(clock) for model in (slow, typical, fast)]
            if None in times:
                absent.append(port)
                continue
            ratio = times[2] / times[0]
            worst = max(worst, ratio)
            if not (ratio < FAST_SLOW_RATIO and times[2] < times[1] < times[0]):
                inverted.append(f"{port} ({clock}) ss {times[0]:.3f} tt {times[1]:.3f} ff {times[2]:.3f} ns")
        high = {corner: max(models[corner]["pins"][port]["late"][clock] for port, clock in outputs
                            if clock in models[corner]["pins"].get(port, {}).get("late", {}))
                for corner in CORNERS} if outputs else {}
        report(outputs and not absent and not inverted, "clock-to-output",
               f"{len(outputs)} arcs, ff/ss at most {worst:.2f} (limit {FAST_SLOW_RATIO}), longest "
               + ", ".join(f"{corner[:2]} {high[corner]:.3f} ns" for corner in CORNERS if corner in high)
               + (f", missing at a corner: {' '.join(absent[:6])}" if absent else "")
               + (f", not ff < tt < ss with ff/ss under the limit: {'; '.join(inverted[:3])}" if inverted else ""))

    # Parasitics
    summaries = {rc: spef_summary(path(f"{TOP}_{rc}.spef")) for rc in RC_CORNERS}
    designs = {summary[0] for summary in summaries.values()}
    nets = {summary[1] for summary in summaries.values()}
    totals = [summaries[rc][2] for rc in RC_CORNERS]
    report(designs == {TOP} and len(nets) == 1 and min(nets) > 0 and totals[0] < totals[1] < totals[2],
           "parasitics", f"{min(nets)} nets each, total capacitance "
           + ", ".join(f"{rc} {summaries[rc][2]:.1f} pF" for rc in RC_CORNERS))

    # Constraints
    for mode in MODES:
        sdc = path(f"{TOP}_{mode}.sdc")
        with open(sdc) as handle:
            text = handle.read()
        problems = []
        if re.search(r"^\s*source\b", text, re.M):
            problems.append("sources another file")
        if re.search(r"^set_driving_cell\b.*-library", text, re.M):
            problems.append("a driving cell names a library")
        log = os.path.join(args.logs, f"readback_{mode}.log")
        if not os.path.isfile(log):
            problems.append(f"no read-back log {log}")
        else:
            problems += readback(log, sdc, mode, args.allow_warning)
        report(not problems, f"constraints {mode}",
               f"read back alone with {' '.join(sorted(MODES[mode]))}" if not problems
               else "; ".join(problems[:4]))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"stopped: {type(error).__name__}: {error}")
    if failures or checks == 0:
        print(f"check_handoff: FAIL {len(failures)} of {checks} checks: {' '.join(failures)}")
        sys.exit(1)
    print(f"check_handoff: PASS {checks} checks")
