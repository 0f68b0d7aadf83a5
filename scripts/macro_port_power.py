#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_port_power.py : SRAM clock power of each port
# ------------------------------------------------------------------
# macro_port_power.py ACTIVITY.TCL LIBERTY...
#
# Each SRAM port's clock pin takes the same energy on every edge, whatever
# its chip select, so a port's power is its clock's transition rate times
# that energy. The rates are the sign-off's activity of the pins.

import re
import sys


def clock_energies(paths):
    energies = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not cell:
            sys.exit("macro_port_power: FAIL no cell in %s" % path)
        for pin in ("clk0", "clk1"):
            block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s{4}\}" % pin, text, re.S)
            values = re.findall(r"(rise|fall)_power\(scalar\)\s*\{\s*values\(\"([0-9.eE+-]+)\"\)", block.group(1)) \
                if block else []
            if not values or len({v for _, v in values}) != 1:
                sys.exit("macro_port_power: FAIL no single clock energy for %s/%s" % (cell.group(1), pin))
            energies[(cell.group(1), pin)] = float(values[0][1]) * 1e-12
    return energies


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: macro_port_power.py ACTIVITY.TCL LIBERTY...")
    energies = clock_energies(sys.argv[2:])
    rates = {}
    for line in open(sys.argv[1]):
        match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match:
            rates[match.group(1)] = float(match.group(2))
    cells = {"tag": "sky130_sram_1kbyte_1rw1r_32x256_8", "age": "sky130_sram_1kbyte_1rw1r_32x256_8",
             "ent": "sky130_sram_2kbyte_1rw1r_32x512_8"}
    print("%-8s %-5s %12s %9s" % ("macro", "port", "edges/s", "mW"))
    total = 0.0
    for macro in ["u_tag0", "u_tag1", "u_tag2", "u_tag3", "u_age", "u_ent0", "u_ent1", "u_ent2", "u_ent3"]:
        cell = cells[re.sub(r"\d", "", macro[2:])]
        for port in ("clk0", "clk1"):
            pin = "%s.u_macro.%s" % (macro, port)
            if pin not in rates:
                sys.exit("macro_port_power: FAIL no activity for %s" % pin)
            rate = rates[pin]
            watts = rate * energies[(cell, port)]
            total += watts
            print("%-8s %-5s %12.4g %9.3f" % (macro, port, rate, watts * 1e3))
    print("%-14s %12s %9.3f" % ("total", "", total * 1e3))


if __name__ == "__main__":
    main()
