#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_pins.py : copy of an abstract LEF with pins moved or removed
# ------------------------------------------------------------------
# python3 tests/cases/move_pins.py IN.lef OUT.lef --move PIN --dx 0.46 [--dy 0] --remove PIN

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\S+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def fail(reason):
    print(f"move_pins: FAIL {reason}")
    sys.exit(1)


def pin_block(lines, name):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words == ["PIN", name]:
            start = index
        elif start is not None and words == ["END", name]:
            return start, index
    fail(f"PIN {name} not found")


def number(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


def shift(lines, name, dx, dy):
    start, end = pin_block(lines, name)
    moved = 0
    for index in range(start + 1, end):
        words = lines[index].split()
        if not words:
            continue
        if words[0] in ("POLYGON", "VIA", "PATH"):
            fail(f"PIN {name} has a {words[0]}, only RECT shapes can be moved")
        if words[0] != "RECT":
            continue
        match = RECT.match(lines[index])
        if not match:
            fail(f"PIN {name} RECT on line {index + 1} not understood")
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
        values = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        lines[index] = match.group(1) + " ".join(number(value) for value in values) + match.group(6)
        moved += 1
    if not moved:
        fail(f"PIN {name} has no RECT to move")
    print(f"MOVE  PIN {name} {moved} RECT by dx {number(dx)} dy {number(dy)}")


def remove(lines, name):
    start, end = pin_block(lines, name)
    del lines[start:end + 1]
    print(f"REMOVE  PIN {name} ({end - start + 1} lines)")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of an abstract LEF.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--move", action="append", default=[])
    parser.add_argument("--dx", default="0")
    parser.add_argument("--dy", default="0")
    parser.add_argument("--remove", action="append", default=[])
    arguments = parser.parse_args()

    if not arguments.move and not arguments.remove:
        fail("nothing to do, give --move or --remove")
    if set(arguments.move) & set(arguments.remove):
        fail("a pin cannot be both moved and removed")
    try:
        dx, dy = Decimal(arguments.dx), Decimal(arguments.dy)
    except InvalidOperation:
        fail(f"bad offset dx {arguments.dx} dy {arguments.dy}")
    if arguments.move and dx == 0 and dy == 0:
        fail("a move needs a non-zero --dx or --dy")

    try:
        with open(arguments.input, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {arguments.input}, {error}")

    for name in arguments.move:
        shift(lines, name, dx, dy)
    for name in arguments.remove:
        remove(lines, name)

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"move_pins: wrote {arguments.output}")


if __name__ == "__main__":
    main()
