# ------------------------------------------------------------------
# row_crossings.py : nets across the entry row, by group and layer
# ------------------------------------------------------------------
# openroad -python -exit -no_init scripts/row_crossings.py --def D --out DIR
#     [--grt-odb ODB --router EXE]

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, deque

import gate_netlist
import layout_db

PLAN_LIMIT   = 300
CONE_DEPTH   = 4
CONE_CELLS   = 256
CLOCK_PORTS  = re.compile(r"^(clk|pclk|dclk)$")
TEST_PORTS   = re.compile(r"^(rst_n|scan_en|scan_mode|scan_in\[\])$")
TEST_PINS    = {"SCD", "SCE", "RESET_B", "SET_B", "CLK", "CLK_N", "clk0", "clk1"}
ROUTING      = ("li1", "met1", "met2", "met3", "met4", "met5")

GROUPS = [
    ("request",   "FTL request lanes"),
    ("response",  "FTL response lanes"),
    ("write",     "entry write data (port 0)"),
    ("writeback", "writeback data"),
    ("read",      "entry port 1 read and capture"),
    ("test",      "clock, reset and scan"),
    ("other",     "others"),
]

# Registers, ports and macro pins that each group is recognized by. A
# layout without one of them cannot be classified.
REQUIRED = {
    "request":   [r"^ftl\d_req_data\[\]$", r"^u_lookup\.r_lpn\[\]$", r"^u_port\d\.g_replay\[\]\.entry_r\[\]$"],
    "response":  [r"^ftl\d_rsp_data\[\]$", r"^u_port\d\.g_response\[\]\.entry_r\[\]$",
                  r"^u_lookup\.lane_response\[\]\[\]$"],
    "write":     [r"^u_lookup\.o_write_data_(even|odd)\[\]$", r"^u_ent\d\.u_macro\.din0$"],
    "writeback": [r"^u_fill\.g_wb\[\]\.data_r\[\]$"],
    "read":      [r"^u_lookup\.o_entry_raw\[\]\[\]$", r"^u_ent\d\.u_macro\.dout1$"],
    "test":      [r"^clk$", r"^rst_n$", r"^scan_en$", r"^u_reset\."],
}

ENTRY_PORT0   = re.compile(r"^u_ent\d\.u_macro\.(din0|addr0|csb0|web0)$")
ENTRY_READ    = re.compile(r"^u_ent\d\.u_macro\.dout1$|^u_lookup\.o_entry_raw\[\]\[\]\.")
ENTRY_PORT1   = re.compile(r"^u_ent\d\.u_macro\.(addr1|csb1)$")
WRITE_DATA    = re.compile(r"^u_lookup\.[dopq]_write_data_(even|odd)\[\]\.")
WRITEBACK     = re.compile(r"^u_fill\.(g_wb\[\]\.(data_r\[\]|u_data_gate\.u_cell)|m_axi_wdata\[\])\.|^m_axi_wdata\[\]$")
RESPONSE_SINK = re.compile(r"^u_port\d\.(g_response\[\]\.|count_q)|^ftl\d_rsp_")
RESPONSE_SRC  = re.compile(r"^u_lookup\.(lane_|o_respond|o_range|o_tag|o_lpn0|o_port)|^u_port\d\.g_response|^ftl\d_rsp_ready$")
REQUEST_SRC   = re.compile(r"^ftl\d_req_|^u_port\d\.(g_replay\[\]\.|replay_)")
REQUEST_SINK  = re.compile(r"^u_port\d\.g_replay\[\]\.|^u_lookup\.r_\w+(\[\])?\.|^ftl\d_req_ready$")


def fail(message):
    print(f"row_crossings: {message}")
    sys.exit(1)


def family(name):
    name = layout_db.plain(name).split("$")[0]
    return re.sub(r"\[\d+\]", "[]", name)


def collapse(label):
    """A label with port, bank and way numbers folded, for the contributor list."""
    return re.sub(r"^(ftl|u_port|u_ent|u_tag)\d", r"\1*", label)


# ------------------------------------------------------------------
# Tracing to registers, ports and macro pins
# ------------------------------------------------------------------

class Tracer:
    def __init__(self, block, graph):
        self.graph = graph
        self.macros = {layout_db.plain(inst.getName()) for inst in layout_db.find_macros(block).values()}
        self.output_ports = {}
        for bterm in block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                net = graph.resolve(layout_db.plain(bterm.getNet().getName()))
                self.output_ports.setdefault(net, []).append(family(bterm.getName()))
        self.truncated = 0

    def kind(self, inst):
        master = self.graph.master(inst)
        if inst in self.macros:
            return "macro"
        if gate_netlist.TIE.search(master):
            return "tie"
        if self.graph.clock_pin(inst) is not None:
            return "sequential"
        if gate_netlist.TRANSPARENT.search(master) and len(self.graph.inputs(inst)) == 1:
            return "transparent"
        return "logic"

    def outputs(self, inst):
        pins = self.graph.directions.get(self.graph.master(inst), {})
        return [pin for pin, direction in pins.items()
                if direction == "output" and (inst, pin) in self.graph.pin_net]

    def endpoint(self, inst, pin):
        if inst in self.macros:
            pin = re.sub(r"\[\d+\]$", "", pin)
        return f"{family(inst)}.{pin}"

    def sources(self, net):
        found = set()
        queue = deque([(net, 0)])
        seen = set()
        expanded = 0
        while queue:
            net, depth = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.graph.input_ports:
                found.add(family(self.graph.input_ports[net]))
                continue
            driver = self.graph.driver.get(net)
            if driver is None:
                found.add("undriven")
                continue
            inst, _ = driver
            kind = self.kind(inst)
            if kind == "macro" or driver[1] == "GCLK":
                found.add(self.endpoint(inst, driver[1]))
                continue
            if kind in ("sequential", "tie"):
                found.add(family(inst))
                continue
            if kind == "logic":
                if depth >= CONE_DEPTH or expanded >= CONE_CELLS:
                    self.truncated += 1
                    continue
                expanded += 1
                depth += 1
            for pin in self.graph.inputs(inst):
                queue.append((self.graph.net(inst, pin), depth))
        return found

    def sinks(self, loads):
        found = set()
        queue = deque((inst, pin, 0) for inst, pin in loads)
        seen = set()
        expanded = 0
        while queue:
            inst, pin, depth = queue.popleft()
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            kind = self.kind(inst)
            if kind in ("macro", "sequential"):
                found.add(self.endpoint(inst, pin))
                continue
            if kind == "logic":
                if depth >= CONE_DEPTH or expanded >= CONE_CELLS:
                    self.truncated += 1
                    continue
                expanded += 1
                depth += 1
            for out_pin in self.outputs(inst):
                net = self.graph.net(inst, out_pin)
                found.update(self.output_ports.get(net, []))
                for load in self.graph.loads.get(net, []):
                    queue.append((*load, depth))
        return found


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def first(labels, pattern=None):
    matching = sorted(label for label in labels if pattern is None or pattern.search(label))
    return matching[0] if matching else None


# Checked in this order; the first group with a matching source or sink
# takes the net.
RULES = (
    ("write",     "sink",   ENTRY_PORT0),
    ("write",     "sink",   WRITE_DATA),
    ("writeback", "sink",   WRITEBACK),
    ("read",      "source", ENTRY_READ),
    ("read",      "sink",   ENTRY_READ),
    ("read",      "sink",   ENTRY_PORT1),
    ("response",  "sink",   RESPONSE_SINK),
    ("response",  "source", RESPONSE_SRC),
    ("request",   "source", REQUEST_SRC),
    ("request",   "sink",   REQUEST_SINK),
)


def pick(labels, group, side):
    for rule_group, rule_side, pattern in RULES:
        if rule_group == group and rule_side == side:
            label = first(labels, pattern)
            if label:
                return label
    return first(labels)


def classify(net, sources, sinks):
    """The group of a crossing net, with the source and sink that stand for it."""
    functional = {s for s in sinks if s.rsplit(".", 1)[-1] not in TEST_PINS}
    clocked = net.getSigType() == "CLOCK" or any(CLOCK_PORTS.match(s) or s.endswith(".GCLK") for s in sources)
    only_clock_pins = sinks and all(s.rsplit(".", 1)[-1] in ("CLK", "CLK_N", "clk0", "clk1") for s in sinks)
    only_test_sources = sources and all(TEST_PORTS.match(s) or s.startswith("u_reset.") for s in sources)
    if clocked or only_clock_pins or only_test_sources or (sinks and not functional):
        return "test", first(sources), first(sinks)

    for group, side, pattern in RULES:
        if first(sources if side == "source" else functional, pattern):
            return group, pick(sources, group, "source"), pick(functional, group, "sink")
    return "other", first(sources), first(functional)


def required_missing(graph, tracer):
    names = set()
    for inst, (_, pins) in graph.module.cells.items():
        if tracer.kind(inst) == "macro":
            names.update(tracer.endpoint(inst, pin) for pin in pins)
        else:
            names.add(family(inst))
    names.update(family(port) for port in graph.module.ports)
    names.update(family(bit) for bit in graph.input_ports.values())
    for ports in tracer.output_ports.values():
        names.update(ports)
    missing = []
    for group, patterns in REQUIRED.items():
        for pattern in patterns:
            if not any(re.search(pattern, name) for name in names):
                missing.append(f"{group} ({pattern})")
    return missing


# ------------------------------------------------------------------
# Nets across the row
# ------------------------------------------------------------------

def terminals(block, net):
    """Each pin of a net as (instance or None, pin, x, y, drives), with x
    and y in um."""
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append((layout_db.plain(iterm.getInst().getName()), iterm.getMTerm().getName(),
                       layout_db.um(block, (box.xMin() + box.xMax()) / 2),
                       layout_db.um(block, (box.yMin() + box.yMax()) / 2), iterm.isOutputSignal()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            points.append((None, layout_db.plain(bterm.getName()),
                           layout_db.um(block, (box.xMin() + box.xMax()) / 2),
                           layout_db.um(block, (box.yMin() + box.yMax()) / 2),
                           bterm.getIoType() == "INPUT"))
    return points


def crossing_nets(block, middle):
    """Signal nets with pins on both sides of the row's middle line, the
    rule that the layout measurements use."""
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = terminals(block, net)
        ys = [point[3] for point in points]
        if len(ys) >= 2 and min(ys) < middle < max(ys):
            nets.append((net, points))
    return nets


# ------------------------------------------------------------------
# Use of the middle opening
# ------------------------------------------------------------------

def layer_pitches(block):
    pitches = {}
    for layer in block.getTech().getLayers():
        if layer.getName() in ROUTING:
            direction = layer.getDirection()
            pitches[layer.getName()] = (layout_db.um(block, layer.getPitch()),
                                        "vertical" if direction == "VERTICAL" else "horizontal")
    return pitches


def routed_segments(block, middle_dbu, row_dbu, gaps_dbu, opening_dbu):
    """Wire segments (vias left out) that cross the middle line, counted
    per layer inside the middle opening and across the whole row, and the
    layers and openings that each net crosses on."""
    import odb

    dbu = block.getDbUnitsPerMicron()
    sides = [x for gap in gaps_dbu for x in gap] + list(row_dbu)
    inside = Counter()
    across = Counter()
    layer_nets = {}
    places = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        name = layout_db.plain(net.getName())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                if not box.yMin() < middle_dbu < box.yMax():
                    continue
                layer = shape.layer.getName()
                center = (box.xMin() + box.xMax()) / 2
                across[layer] += 1
                if opening_dbu[0] < center < opening_dbu[1]:
                    place = "middle"
                    inside[layer] += 1
                    layer_nets.setdefault(layer, set()).add(name)
                elif any(low < center < high for low, high in gaps_dbu):
                    place = "outer"
                elif not row_dbu[0] < center < row_dbu[1]:
                    place = "edge"
                elif any(abs(center - x) < dbu for x in sides):
                    place = "macro side"
                else:
                    place = "over macro"
                places.setdefault(name, set()).add(f"{layer} {place}")
    return inside, across, {layer: len(names) for layer, names in layer_nets.items()}, places


GRT_SCRIPT = """\
read_db {odb}
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {{$grid eq "NULL"}} {{
    puts "grt_error no gcell grid"
    exit 1
}}
set row [$grid getYIdx {middle}]
set ys [$grid getGridY]
set xs [$grid getGridX]
puts "grt_row [lindex $ys $row] [lindex $ys [expr {{$row + 1}}]]"
foreach layer [[ord::get_db_tech] getLayers] {{
    if {{[$layer getRoutingLevel] == 0}} {{ continue }}
    for {{set i 0}} {{$i < [llength $xs] - 1}} {{incr i}} {{
        set center [expr {{([lindex $xs $i] + [lindex $xs [expr {{$i + 1}}]]) / 2}}]
        if {{$center > {x_low} && $center < {x_high}}} {{
            puts "grt_gcell [$layer getName] [lindex $xs $i] [$grid getCapacity $layer $i $row] [$grid getUsage $layer $i $row]"
        }}
    }}
}}
foreach net [$block getNets] {{
    foreach guide [$net getGuides] {{
        set box [$guide getBox]
        if {{[$box yMin] < {middle} && [$box yMax] > {middle}}} {{
            puts "grt_guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]"
        }}
    }}
}}
puts "grt_done"
"""


def global_route_use(router, odb_file, out_dir, middle_dbu, opening_dbu, threads):
    """Guides and gcell capacity of the global router's database at the
    middle opening, read by the router itself."""
    script = os.path.join(out_dir, "global_route_use.tcl")
    with open(script, "w") as handle:
        handle.write(GRT_SCRIPT.format(odb=os.path.abspath(odb_file), middle=middle_dbu,
                                       x_low=opening_dbu[0], x_high=opening_dbu[1]))
    log = os.path.join(out_dir, "global_route_use.log")
    with open(log, "w") as handle:
        status = subprocess.run([router, "-exit", "-no_init", "-threads", str(threads), script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    if status != 0 or "grt_done" not in lines:
        fail(f"global routing figures could not be read (exit {status}, log {log})")

    row = None
    capacity = Counter()
    usage = Counter()
    guides = {}
    for line in lines:
        words = line.split()
        if not words or not words[0].startswith("grt_") or words[0] == "grt_done":
            continue
        try:
            if words[0] == "grt_row":
                row = (int(words[1]), int(words[2]))
            elif words[0] == "grt_gcell":
                capacity[words[1]] += float(words[3])
                usage[words[1]] += float(words[4])
            elif words[0] == "grt_guide":
                box = tuple(int(v) for v in words[2:6])
                guides.setdefault(words[1], []).append((box, words[6]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"unparsed line in {log}: {line}")
    if row is None or not capacity:
        fail(f"no gcell row or capacity at the opening in {log}")

    # A guide crosses when it reaches past the gcell row that holds the
    # middle line on both sides; a guide that only touches that row is a
    # via stack or a pin access.
    crossing = {}
    for layer, boxes in guides.items():
        names = {name for box, name in boxes
                 if box[1] < row[0] and box[3] > row[1] and opening_dbu[0] < (box[0] + box[2]) / 2 < opening_dbu[1]}
        crossing[layer] = len(names)
    return capacity, usage, crossing, row


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def group_lines(records, top):
    lines = [f"{'group':<32} {'nets':>5} {'north to centre':>16} {'centre to north':>16} {'middle opening':>15}"]
    counts = Counter(r["group"] for r in records)
    ways = Counter((r["group"], r["direction"]) for r in records)
    middle = Counter(r["group"] for r in records if "middle" in r["crossing"])
    for key, title in GROUPS + [("total", "total")]:
        if key == "total":
            counts[key] = len(records)
            middle[key] = sum(middle.values())
            for direction in ("north to centre", "centre to north"):
                ways[key, direction] = sum(1 for r in records if r["direction"] == direction)
        lines.append(f"{title:<32} {counts[key]:>5} {ways[key, 'north to centre']:>16} "
                     f"{ways[key, 'centre to north']:>16} {middle[key]:>15}")
    lines.append("")
    lines.append("largest contributors (source -> sink, port and bank numbers folded)")
    for key, _ in GROUPS:
        contributors = Counter((collapse(r["source"]), collapse(r["sink"]), r["direction"])
                               for r in records if r["group"] == key)
        for (source, sink, direction), count in contributors.most_common(top):
            lines.append(f"  {key:<10} {count:>4}  {source or '-'} -> {sink or '-'} ({direction})")
    return lines


def layer_lines(layer_rows, grt):
    lines = [f"{'layer':<6} {'direction':<11} {'pitch':>6} {'tracks':>7} {'segments':>9} {'nets':>5} "
             f"{'whole row':>10}" + (f" {'guides':>7} {'gcell cap':>10} {'gcell use':>10}" if grt else "")]
    for entry in layer_rows:
        line = (f"{entry['layer']:<6} {entry['direction']:<11} {entry['pitch_um']:>6} {entry['tracks']:>7} "
                f"{entry['segments']:>9} {entry['nets']:>5} {entry['row_segments']:>10}")
        if grt:
            line += f" {entry['guide_nets']:>7} {entry['gcell_capacity']:>10} {entry['gcell_usage']:>10}"
        lines.append(line)
    return lines


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--grt-odb")
    parser.add_argument("--router")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--top", type=int, default=6)
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
    if args.grt_odb and not args.router:
        fail("--grt-odb needs --router")
    if args.grt_odb and not os.path.isfile(args.grt_odb):
        fail(f"no global routing database {args.grt_odb}")
    os.makedirs(args.out, exist_ok=True)

    # Row and openings
    block = layout_db.load_def(args.def_file, args.lef)
    macros = layout_db.find_macros(block)
    missing = [name for name in layout_db.ENTRY_ROW if name not in macros]
    if missing:
        fail(f"entry row not found, entry macros missing: {' '.join(missing)}")
    rows = layout_db.row_extents(block)
    if "entry" not in rows:
        fail("entry row not found")
    low, high, boxes, _ = rows["entry"]
    middle = (low + high) / 2
    boxes = sorted(boxes)
    gaps = [(boxes[i][2], boxes[i + 1][0]) for i in range(len(boxes) - 1)]
    opening = max(gaps, key=lambda gap: gap[1] - gap[0])
    if opening[1] - opening[0] <= 0:
        fail("entry row has no opening between its macros")
    dbu = block.getDbUnitsPerMicron()
    middle_dbu = int(round(middle * dbu))
    gaps_dbu = [(int(round(a * dbu)), int(round(b * dbu))) for a, b in gaps]
    opening_dbu = gaps_dbu[gaps.index(opening)]
    row_dbu = (int(round(boxes[0][0] * dbu)), int(round(boxes[-1][2] * dbu)))

    # Registers that the groups are recognized by
    graph = layout_db.graph(block)
    if graph.unknown_masters:
        fail(f"masters without pin directions: {' '.join(graph.unknown_masters)}")
    tracer = Tracer(block, graph)
    unknown = required_missing(graph, tracer)
    if unknown:
        fail(f"registers of net groups not found: {', '.join(unknown)}")

    # Crossing nets by group
    nets = crossing_nets(block, middle)
    reference = layout_db.crossing_counts(block, rows)["entry"]
    if len(nets) != reference:
        fail(f"{len(nets)} crossing nets found, the layout measurement counts {reference}")
    inside, across, layer_nets, places = routed_segments(block, middle_dbu, row_dbu, gaps_dbu, opening_dbu)
    if not across:
        fail("no routed wire crosses the entry row: the layout is not routed")
    records = []
    for net, points in nets:
        drivers = [point for point in points if point[4]]
        if len(drivers) != 1:
            fail(f"net {net.getName()} has {len(drivers)} drivers")
        driver = drivers[0]
        south = driver[3] < middle
        name = layout_db.plain(net.getName())
        far = [point for point in points if (point[3] > middle if south else point[3] < middle)]
        sinks = tracer.sinks([(inst, pin) for inst, pin, _, _, output in far if inst is not None and not output])
        sinks.update(family(pin) for inst, pin, _, _, _ in far if inst is None)
        sources = tracer.sources(graph.resolve(name))
        group, source, sink = classify(net, sources, sinks)
        records.append({
            "net": name,
            "group": group,
            "direction": "centre to north" if south else "north to centre",
            "crossing": ";".join(sorted(places.get(name, ()))),
            "driver": driver[0] or driver[1],
            "driver_x": f"{driver[2]:.1f}",
            "driver_y": f"{driver[3]:.1f}",
            "source": source or "",
            "sink": sink or "",
            "sources": ";".join(sorted(sources)),
            "sinks": ";".join(sorted(sinks)),
        })
    write_csv(os.path.join(args.out, "crossings.csv"), records)

    # Middle opening per layer
    width = opening[1] - opening[0]
    pitches = layer_pitches(block)
    layer_rows = []
    for layer in ROUTING:
        pitch, direction = pitches[layer]
        layer_rows.append({"layer": layer, "direction": direction, "pitch_um": f"{pitch:.2f}",
                           "tracks": int(width / pitch), "segments": inside[layer],
                           "nets": layer_nets.get(layer, 0), "row_segments": across[layer]})
    grt_row = None
    if args.grt_odb:
        capacity, usage, guides, grt_row = global_route_use(args.router, args.grt_odb, args.out,
                                                            middle_dbu, opening_dbu, args.threads)
        for entry in layer_rows:
            layer = entry["layer"]
            entry["guide_nets"] = guides.get(layer, 0)
            entry["gcell_capacity"] = f"{capacity[layer]:.0f}" if layer in capacity else "-"
            entry["gcell_usage"] = f"{usage[layer]:.0f}" if layer in usage else "-"
    write_csv(os.path.join(args.out, "opening_layers.csv"), layer_rows)

    # Summary
    lines = [f"layout            {args.def_file}",
             f"entry row         y {low:.2f} to {high:.2f} um, middle line at y {middle:.2f} um",
             "openings          " + ", ".join(f"x {a:.2f} to {b:.2f} um ({b - a:.2f} um)" for a, b in gaps),
             f"crossing nets     {len(nets)} (plan limit {PLAN_LIMIT})",
             ""]
    lines += group_lines(records, args.top)
    place_counts = Counter(place for r in records
                           for place in {item.split(" ", 1)[1] for item in r["crossing"].split(";") if item})
    place_counts["no wire across"] = sum(1 for r in records if not r["crossing"])
    lines.append("crossing places   " + ", ".join(f"{place} {count}" for place, count in sorted(place_counts.items()))
                 + " (nets)")
    if tracer.truncated:
        lines.append(f"cone limit        {tracer.truncated} branches of logic cones cut at {CONE_DEPTH} levels "
                     f"or {CONE_CELLS} cells")
    lines.append("")
    lines.append(f"middle opening, x {opening[0]:.2f} to {opening[1]:.2f} um: routed segments across the "
                 "middle line (DEF), tracks from the LEF pitch")
    lines += layer_lines(layer_rows, grt_row)
    if grt_row:
        lines.append(f"global routing    {args.grt_odb}: nets whose guides cross the middle line in the "
                     f"opening, gcell capacity and usage summed over the gcell row at y {grt_row[0] / dbu:.1f} "
                     f"to {grt_row[1] / dbu:.1f} um")
    else:
        lines.append("global routing    not read (no --grt-odb)")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("row_crossings: done")


main()
