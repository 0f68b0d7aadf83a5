# ------------------------------------------------------------------
# reset_x.py : four-state reset testbench for RTL or netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import gate_netlist

CONTROL           = re.compile(r"(valid|ready)$")
CLOCK_HALF_NS     = 6.6665
DCLK_HALF_NS      = 5.0
DCLK_OFFSET_NS    = 1.3
RESET_PCLK_CYCLES = 4
INIT_CYCLES       = 256
SETTLE_CYCLES     = 44
SYNCHRONIZERS     = ("u_reset.u_clk_sync", "u_reset.u_pclk_sync", "u_reset.u_dclk_sync")
STAGES            = ("first_stage", "second_stage")
ANSI_PORT         = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?"
                               r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$")


def rtl_ports(path, top):
    """Ports of an ANSI module header, as (name, direction, width)."""
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if start is None:
        raise SystemExit(f"{path}: no module {top}")
    ports = []
    for line in text[start.end():].splitlines():
        if line.strip().startswith(");"):
            break
        match = ANSI_PORT.match(line.split("//")[0])
        if match:
            direction, msb, lsb, name = match.groups()
            width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
            ports.append((name, direction, width))
    return ports


def netlist_ports(path, top):
    module = gate_netlist.read_netlist(path, top)
    ports = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        ports.append((name, direction, 1 if msb is None else abs(msb - lsb) + 1))
    return ports


def internal_references(netlist_text):
    """Hierarchical names of the synchronizer stages, spelled for the
    RTL or for a flat netlist, whose wires keep the RTL names."""
    references = []
    for scope in SYNCHRONIZERS:
        for stage in STAGES:
            name = f"{scope}.{stage}"
            if netlist_text is None:
                references.append((name, f"dut.{name}"))
            elif re.search(rf"\bwire\s+\\{re.escape(name)}\s", netlist_text):
                references.append((name, f"dut.\\{name} "))
            else:
                raise SystemExit(f"the netlist has no wire {name}")
    return references


def write_testbench(path, top, ports, references, bad):
    controls = [name for name, direction, _ in ports if direction == "output" and CONTROL.search(name)]
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module reset_x_tb;")
    add("")
    add("  logic clk   = 1'b0;")
    add("  logic pclk  = 1'b0;")
    add("  logic dclk  = 1'b0;")
    add("  logic rst_n;")
    add("  logic clocks_run  = 1'b0;")
    add("  logic check_known = 1'b0;")
    add("  integer errors = 0;")
    add("  integer unknown_reports = 0;")
    add("")
    add("  // pclk toggles in the same step as the clk edge, so that their rising edges are aligned")
    add("  initial forever begin")
    add(f"    #{CLOCK_HALF_NS};")
    add("    if (clocks_run) begin")
    add("      clk = 1'b1;")
    add("      pclk = ~pclk;")
    add("    end")
    add(f"    #{CLOCK_HALF_NS} clk = 1'b0;")
    add("  end")
    add("")
    add("  initial begin")
    add(f"    #{DCLK_OFFSET_NS};")
    add(f"    forever #{DCLK_HALF_NS} dclk = clocks_run ? ~dclk : 1'b0;")
    add("  end")
    add("")
    for name, direction, width in ports:
        if direction == "output":
            add(f"  wire [{width - 1}:0] {name};")
    add("")
    connections = []
    for name, direction, width in ports:
        if name in ("clk", "pclk", "dclk", "rst_n") or direction == "output":
            connections.append(f".{name}({name})")
        elif name == "pt_rst_n":
            connections.append(f".{name}(rst_n)")
        else:
            connections.append(f".{name}({width}'d0)")
    add(f"  {top} dut (")
    add(",\n".join(f"    {c}" for c in connections))
    add("  );")
    add("")

    add(f"  wire [{len(controls) - 1}:0] controls = {{")
    add(",\n".join(f"    {name}" for name in controls))
    add("  };")
    add(f"  wire [{len(references) - 1}:0] synchronizers = {{")
    add(",\n".join(f"    {reference}" for _, reference in references))
    add("  };")
    add("")
    add("  task automatic name_unknown(input string when);")
    for index, name in enumerate(reversed(controls)):
        add(f"    if ($isunknown(controls[{index}])) $display(\"UNKNOWN %s: {name} is %b\", when, controls[{index}]);")
    for index, (name, _) in enumerate(reversed(references)):
        add(f"    if ($isunknown(synchronizers[{index}])) "
            f"$display(\"UNKNOWN %s: {name} is %b\", when, synchronizers[{index}]);")
    add("  endtask")
    add("")
    add("  task automatic check(input string when);")
    add("    if ($isunknown(controls) || $isunknown(synchronizers)) begin")
    add("      errors = errors + 1;")
    add("      if (unknown_reports < 3) begin")
    add("        unknown_reports = unknown_reports + 1;")
    add("        name_unknown(when);")
    add("      end")
    add("    end")
    add("  endtask")
    add("")
    add("  always @(negedge clk) if (check_known) check(\"after reset, clk\");")
    add("  always @(negedge dclk) if (check_known) check(\"after reset, dclk\");")
    add("")
    add("  task automatic check_low(input string when);")
    add("    check(when);")
    add("    if (controls !== '0 || synchronizers !== '0) begin")
    add("      errors = errors + 1;")
    add("      $display(\"NOT LOW %s: controls %b, synchronizers %b\", when, controls, synchronizers);")
    add("    end")
    add("  endtask")
    add("")
    add("  initial begin")
    if bad:
        add("    // Reset is never asserted, so every register starts unknown")
        add("    #1 rst_n = 1'b1;")
    else:
        add("    #1 rst_n = 1'b0;")
    add("")
    add("    // Asynchronous reset alone, before any clock edge")
    add("    #20;")
    add("    check_low(\"in reset, clocks stopped\");")
    add("")
    add("    // Every clock running in reset")
    add("    clocks_run = 1'b1;")
    add(f"    repeat ({RESET_PCLK_CYCLES}) @(posedge pclk);")
    add("    @(negedge clk);")
    add("    check_low(\"in reset, clocks running\");")
    add("")
    add("    // Release between clock edges, then initialization")
    add("    #1.7 rst_n = 1'b1;")
    add("    check_known = 1'b1;")
    add(f"    repeat ({INIT_CYCLES + SETTLE_CYCLES}) @(posedge clk);")
    add("    @(negedge clk);")
    add("    if (synchronizers !== '1) begin")
    add("      errors = errors + 1;")
    add("      $display(\"NOT RELEASED: synchronizers %b\", synchronizers);")
    add("    end")
    add(f"    $display(\"CONTROLS {len(controls)} outputs, %b\", controls);")
    add("    if (errors == 0) begin")
    add("      $display(\"RESET X PASS\");")
    add("    end else begin")
    add("      $error(\"RESET X FAIL: %0d checks failed\", errors);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="the file of the top module")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="mapcache")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.rtl:
        ports = rtl_ports(args.rtl, args.top)
        references = internal_references(None)
    else:
        ports = netlist_ports(args.netlist, args.top)
        references = internal_references(open(args.netlist).read())
    if not ports:
        print(f"reset_x: no ports of {args.top} found")
        sys.exit(1)

    controls = write_testbench(os.path.join(args.out, "reset_x_tb.sv"), args.top, ports, references, args.bad)
    print(f"INFO  source        {args.rtl or args.netlist}: {len(ports)} ports")
    print(f"INFO  controls      {len(controls)}: {' '.join(controls)}")
    print(f"INFO  reset nets    {' '.join(name for name, _ in references)}")
    if args.bad:
        print("INFO  bad input     reset is never asserted")
    if not controls:
        print("reset_x: no control outputs")
        sys.exit(1)


main()
