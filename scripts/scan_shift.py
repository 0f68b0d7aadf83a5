# ------------------------------------------------------------------
# scan_shift.py : scan chain rules and shift testbench
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

import gate_netlist

CHAINS            = 8
CHAIN_BALANCE_PCT = 1.0
SPARE_CLOCK       = "clk"
SHIFT_PERIOD_NS   = 50.0
FILL_MARGIN       = 4

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {detail}")
    if not ok:
        failures.append(name)


def port_of(domain):
    return domain.split(":")[0] if domain else None


# ------------------------------------------------------------------
# Chain rules
# ------------------------------------------------------------------

def check_rules(graph, chains, problems):
    scan_flops = {inst for inst in graph.module.cells if graph.is_scan_flop(inst)}
    on_chain = {}
    for number, elements in enumerate(chains):
        for kind, inst, _, _ in elements:
            if kind == "flop":
                on_chain.setdefault(inst, []).append(number)

    twice = sorted(inst for inst, numbers in on_chain.items() if len(numbers) > 1)
    off = sorted(scan_flops - set(on_chain))
    report(not problems and not twice and not off, "chains/traced",
           f"{len(chains)} chains, {len(on_chain)} of {len(scan_flops)} scan flops on them"
           + "".join(f"; {p}" for p in problems[:4])
           + (f"; off chain: {' '.join(off[:3])}" + (" ..." if len(off) > 3 else "") if off else "")
           + (f"; on two chains: {twice[0]}" if twice else ""))

    lengths = [sum(1 for e in elements if e[0] == "flop") for elements in chains]
    if min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= CHAIN_BALANCE_PCT, "chains/balance",
               f"{min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, limit {CHAIN_BALANCE_PCT:g}%")
    else:
        report(False, "chains/balance", f"lengths {lengths}")

    # Domain changes, each behind a lockup latch on the launching clock
    bad_changes = []
    for number, elements in enumerate(chains):
        changes = 0
        previous = None
        latch = None
        for kind, inst, domain, _ in elements:
            if kind == "lockup":
                latch = (inst, domain)
                continue
            if previous is not None and port_of(domain) != port_of(previous):
                changes += 1
                if latch is None:
                    bad_changes.append(f"chain {number} changes to {domain} at {inst} without a lockup latch")
                elif port_of(latch[1]) != port_of(previous):
                    bad_changes.append(f"chain {number}: lockup {latch[0]} on {latch[1]}, launching clock {previous}")
            elif latch is not None:
                bad_changes.append(f"chain {number}: lockup {latch[0]} inside one domain")
            latch = None
            previous = domain
        if changes > 1:
            bad_changes.append(f"chain {number} changes clock domain {changes} times")
    report(not bad_changes, "chains/domains",
           "at most one change a chain, each through a lockup latch" if not bad_changes
           else "; ".join(bad_changes[:4]))

    ends = []
    for number, elements in enumerate(chains):
        flops = [inst for kind, inst, _, _ in elements if kind == "flop"]
        if flops and graph.is_synchronizer_first(flops[-1]):
            ends.append(f"chain {number} ends on {flops[-1]}")
    report(not ends, "chains/ends",
           "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends))

    spares = sorted(inst for inst in scan_flops if inst.startswith("spare_"))
    off_clock = [inst for inst in spares if graph.clock_domain(inst) != SPARE_CLOCK]
    unchained = [inst for inst in spares if inst not in on_chain]
    report(spares and not off_clock and not unchained, "spares/flops",
           f"{len(spares)} spare flops, {len(spares) - len(off_clock)} on {SPARE_CLOCK}, "
           f"{len(spares) - len(unchained)} on a chain"
           + (f"; off {SPARE_CLOCK}: {off_clock[0]}" if off_clock else "")
           + (f"; off chain: {unchained[0]}" if unchained else ""))
    return lengths


def compare_report(path, chains, lengths):
    rows = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit():
            rows[int(fields[0])] = (int(fields[1]), int(fields[2]))
    wrong = []
    for number, elements in enumerate(chains):
        lockups = sum(1 for e in elements if e[0] == "lockup")
        if rows.get(number) != (lengths[number], lockups):
            wrong.append(f"chain {number}: traced {lengths[number]}/{lockups}, reported {rows.get(number)}")
    report(not wrong and len(rows) == len(chains), "chains/report",
           f"lengths and lockups agree with {os.path.basename(path)}" if not wrong else "; ".join(wrong[:3]))


# ------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------

def write_broken(netlist_path, out_path, graph, chains, chain):
    """Copy the netlist with one scan input taken from two flops back,
    so that the chain skips a flop."""
    flops = [inst for kind, inst, _, _ in chains[chain] if kind == "flop"]
    position = len(flops) // 2
    victim = flops[position]
    source = graph.net(flops[position - 2], "Q")
    text = open(netlist_path).read()
    start = text.find(f"{graph.master(victim)} {gate_netlist.escape(victim)} (")
    if start < 0:
        raise SystemExit(f"{victim} not found in {netlist_path}")
    end = text.index(";", start)
    statement = text[start:end]
    replacement = f".SCD({gate_netlist.escape(source)})"
    fixed, count = re.subn(r"\.SCD\(.*?\)(?=\s*[,)])", lambda _: replacement, statement, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"{victim}: no SCD connection")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + fixed + text[end:])
    print(f"BREAK chain {chain} position {position}: {victim} SCD now from {flops[position - 2]} (position "
          f"{position - 2}), so {flops[position - 1]} drops out of the chain")


def tie_end(graph, chains, chain):
    """Ties the data input of a chain's last flop to a constant in the
    graph, as a synchronizer's first stage has it."""
    flops = [inst for kind, inst, _, _ in chains[chain] if kind == "flop"]
    ties = [net for net, (cell, _) in graph.driver.items() if gate_netlist.TIE.search(graph.master(cell))]
    if not flops or not ties:
        raise SystemExit(f"chain {chain}: no last flop or no tie cell to take")
    graph.pin_net[flops[-1], "D"] = ties[0]
    print(f"TIE   chain {chain}: {flops[-1]} D now from tie net {ties[0]}")


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def write_testbench(path, graph, chains, lengths, top):
    module = graph.module
    longest = max(lengths)
    half = SHIFT_PERIOD_NS / 2
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add("  logic       shift_clock = 1'b0;")
    add("  logic       rst_n       = 1'b1;")
    add("  logic [7:0] scan_in     = 8'h00;")
    add("  wire  [7:0] scan_out;")
    add("  integer     errors      = 0;")
    add("")
    add(f"  always #{half:g} shift_clock = ~shift_clock;")
    add("")

    # Design under test, every other input held low
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if name in ("clk", "pclk", "dclk"):
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("rst_n", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "pt_rst_n":
            # Held asserted, since in scan mode it must reach no flop
            connections.append(f".{name}(1'b0)")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f".{name}({width}'d0)")
    add(f"  {top} dut (")
    add(",\n".join(f"    {c}" for c in connections))
    add("  );")
    add("")

    # Chain contents, scan input end first
    for number, elements in enumerate(chains):
        flops = [inst for kind, inst, _, _ in elements if kind == "flop"]
        add(f"  wire [{len(flops) - 1}:0] chain_{number};")
        for position, inst in enumerate(flops):
            add(f"  assign chain_{number}[{position}] = dut.{gate_netlist.escape(inst)}.Q;")
        add("")

    add("  task automatic shift(input logic [7:0] value);")
    add("    scan_in = value;")
    add("    @(posedge shift_clock);")
    add("    @(negedge shift_clock);")
    add("  endtask")
    add("")
    add(f"  task automatic expect_chain(input integer chain, input integer shifts, input logic [{longest - 1}:0] seen,")
    add(f"                             input logic [{longest - 1}:0] wanted, input integer length);")
    add("    integer position;")
    add("    integer shown;")
    add("    if (seen !== wanted) begin")
    add("      errors = errors + 1;")
    add("      shown = 0;")
    add("      for (position = 0; position < length && errors <= 20 && shown < 4; position = position + 1)")
    add("        if (seen[position] !== wanted[position]) begin")
    add("          $display(\"MISMATCH chain %0d after %0d shifts: position %0d holds %b, expected %b\",")
    add("                   chain, shifts, position, seen[position], wanted[position]);")
    add("          shown = shown + 1;")
    add("        end")
    add("    end")
    add("  endtask")
    add("")
    add(f"  localparam integer LONGEST = {longest};")
    add(f"  localparam integer LENGTH [0:{len(chains) - 1}] = '{{{', '.join(str(n) for n in lengths)}}};")
    add("  integer shifts;")
    add("  integer chain;")
    add(f"  integer first_out [0:{len(chains) - 1}];")
    add(f"  logic [{longest - 1}:0] wanted;")
    add("")
    add(f"  function automatic logic [{longest - 1}:0] contents(input integer chain);")
    add(f"    logic [{longest - 1}:0] value;")
    add("    value = '0;")
    add("    case (chain)")
    for number in range(len(chains)):
        add(f"      {number}: value[{lengths[number] - 1}:0] = chain_{number};")
    add("    endcase")
    add("    return value;")
    add("  endfunction")
    add("")
    add(f"  function automatic logic [{longest - 1}:0] filled(input integer length, input logic bit_value);")
    add(f"    logic [{longest - 1}:0] value;")
    add("    value = '0;")
    add("    for (integer k = 0; k < length; k = k + 1)")
    add("      value[k] = bit_value;")
    add("    return value;")
    add("  endfunction")
    add("")
    add("  initial begin")
    add("    for (chain = 0; chain < 8; chain = chain + 1)")
    add("      first_out[chain] = -1;")
    add("    @(negedge shift_clock);")
    add("")
    add("    // Zeros through every chain")
    add(f"    repeat (LONGEST + {FILL_MARGIN}) shift(8'h00);")
    add("    for (chain = 0; chain < 8; chain = chain + 1)")
    add("      expect_chain(chain, 0, contents(chain), filled(LENGTH[chain], 1'b0), LENGTH[chain]);")
    add("    if (scan_out !== 8'h00) begin")
    add("      errors = errors + 1;")
    add("      $display(\"MISMATCH scan_out %b after the zero fill\", scan_out);")
    add("    end")
    add("")
    add("    // A marker walks down every chain at once")
    add("    for (shifts = 1; shifts <= LONGEST + 2; shifts = shifts + 1) begin")
    add("      shift(shifts == 1 ? 8'hFF : 8'h00);")
    add("      for (chain = 0; chain < 8; chain = chain + 1) begin")
    add("        wanted = '0;")
    add("        if (shifts <= LENGTH[chain])")
    add("          wanted[shifts - 1] = 1'b1;")
    add("        expect_chain(chain, shifts, contents(chain), wanted, LENGTH[chain]);")
    add("        if (scan_out[chain] === 1'b1 && first_out[chain] < 0)")
    add("          first_out[chain] = shifts;")
    add("        if (scan_out[chain] !== (shifts == LENGTH[chain])) begin")
    add("          errors = errors + 1;")
    add("          if (errors <= 20)")
    add("            $display(\"MISMATCH scan_out[%0d] is %b after %0d shifts, chain length %0d\",")
    add("                     chain, scan_out[chain], shifts, LENGTH[chain]);")
    add("        end")
    add("      end")
    add("    end")
    add("")
    add("    // Ones through every chain")
    add(f"    repeat (LONGEST + {FILL_MARGIN}) shift(8'hFF);")
    add("    for (chain = 0; chain < 8; chain = chain + 1)")
    add("      expect_chain(chain, 0, contents(chain), filled(LENGTH[chain], 1'b1), LENGTH[chain]);")
    add("    if (scan_out !== 8'hFF) begin")
    add("      errors = errors + 1;")
    add("      $display(\"MISMATCH scan_out %b after the one fill\", scan_out);")
    add("    end")
    add("")
    add("    for (chain = 0; chain < 8; chain = chain + 1)")
    add("      $display(\"CHAIN %0d length %0d, marker out after %0d shifts\", chain, LENGTH[chain], first_out[chain]);")
    add("    if (errors == 0) begin")
    add("      $display(\"SCAN SHIFT PASS\");")
    add("    end else begin")
    add("      $error(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chain_list(path, chains):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "kind", "instance", "domain"])
        for number, elements in enumerate(chains):
            position = 0
            for kind, inst, domain, _ in elements:
                writer.writerow([number, position if kind == "flop" else "", kind, inst, domain])
                position += kind == "flop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mapcache")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--report", default="")
    parser.add_argument("--break-chain", type=int, default=None)
    parser.add_argument("--tie-end", type=int, default=None)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    module = gate_netlist.read_netlist(args.netlist, args.top)
    graph = gate_netlist.Graph(module, gate_netlist.read_directions(args.liberty or [gate_netlist.default_liberty()]))
    print(f"INFO  netlist              {args.netlist}: {len(module.cells)} instances")

    chains = []
    problems = []
    for number in range(CHAINS):
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            problems.append("no scan_in or scan_out port")
            chains.append([])
            continue
        elements, found = graph.trace_chain(number)
        chains.append(elements)
        problems += found
        flops = [e for e in elements if e[0] == "flop"]
        domains = []
        for kind, _, domain, _ in elements:
            if kind == "flop" and (not domains or domains[-1] != domain):
                domains.append(domain)
        lockups = sum(1 for e in elements if e[0] == "lockup")
        inverting = sum(1 for e in elements if e[3] % 2)
        print(f"      chain {number}: {len(flops)} flops, {lockups} lockup, domains {' > '.join(map(str, domains))}, "
              f"{inverting} inverting links, ends on {flops[-1][1] if flops else '-'}")

    if args.tie_end is not None:
        tie_end(graph, chains, args.tie_end)
    lengths = check_rules(graph, chains, problems)
    if args.report:
        if os.path.exists(args.report):
            compare_report(args.report, chains, lengths)
        else:
            print(f"INFO  chains/report        {args.report} not found, not compared")

    write_chain_list(os.path.join(args.out, "chains.csv"), chains)
    if min(lengths) > 0:
        write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), graph, chains, lengths, args.top)
    if args.break_chain is not None:
        write_broken(args.netlist, os.path.join(args.out, "netlist.v"), graph, chains, args.break_chain)

    if failures:
        print(f"scan_shift: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("scan_shift: chain rules passed, testbench written")


main()
