#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_classes.py : sign-off power by instance class
# ------------------------------------------------------------------

import re
import sys

# First match wins, so the kinds by name come before the kinds by cell.
CLASSES = [
    ("SRAM macros", lambda name, cell: "sram" in cell),
    ("clock tree", lambda name, cell: re.search(r"_(trunk|branch|region|tap|gated|leaf)_\d+$", name)
                                      or name.startswith("clock_trim_")),
    ("clock gates", lambda name, cell: "dlclkp" in cell),
    ("registers and latches", lambda name, cell: re.search(r"__(s?df|s?edf|dl[xr])", cell)),
    ("hold buffers", lambda name, cell: re.match(r"hold\d+$", name)),
    ("slew, load and setup repair", lambda name, cell: re.match(r"(load_slew|max_cap|rebuffer|split|remap|wire)\d+$", name)),
    ("port buffers", lambda name, cell: re.match(r"(input|output)\d+$", name)),
    ("antenna repair", lambda name, cell: re.match(r"(antbuf|antload|ANTENNA_)\d*", name)),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("taps, fill and decap", lambda name, cell: re.search(r"__(tapvpwrvgnd|fill|decap)", cell)
                                                or "decap" in cell or name.startswith(("FILLER", "TAP", "PHY"))),
    ("logic", lambda name, cell: True),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_classes.py INSTANCES.TSV [LABEL]")
    totals = {label: [0, 0.0] for label, _ in CLASSES}
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_classes: FAIL unexpected header %r" % header)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("power_classes: FAIL line %d has %d fields" % (number, len(fields)))
            name, cell = fields[0].replace("\\", ""), fields[1]
            try:
                watts = float(fields[-1])
            except ValueError:
                sys.exit("power_classes: FAIL line %d: no power figure" % number)
            for label, test in CLASSES:
                if test(name, cell):
                    totals[label][0] += 1
                    totals[label][1] += watts
                    break
    label = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    print("%-30s %8s %10s   %s" % ("class", "cells", "mW", label))
    for name, (count, watts) in totals.items():
        print("%-30s %8d %10.2f" % (name, count, watts * 1e3))
    print("%-30s %8d %10.2f" % ("total (Liberty)", sum(c for c, _ in totals.values()),
                                sum(w for _, w in totals.values()) * 1e3))


if __name__ == "__main__":
    main()
