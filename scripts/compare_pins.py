#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_pins.py : abstract LEF pins of a stepping against A0
# ------------------------------------------------------------------
# python3 scripts/compare_pins.py --reference A0.lef --layout B0.lef [--macro mapcache] [--own PIN ...]

import argparse
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN

DEFAULT_DATABASE = 1000
ZERO             = (Decimal(0), Decimal(0))
PIN_ATTRIBUTES   = {
    "DIRECTION": {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"},
    "USE":       {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"},
    "SHAPE":     {"ABUTMENT", "RING", "FEEDTHRU"},
}
LAYER_OPTIONS    = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
MACRO_IGNORED    = {"SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
LIBRARY_BLOCKS   = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
STRUCTURE        = {"END", "PORT", "PIN", "MACRO", "OBS"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.attributes = {}
        self.shapes = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.header = {}
        self.pins = {}


# ------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        while position < len(line):
            character = line[position]
            if character.isspace():
                position += 1
            elif character == "#":
                break
            elif character == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise LefError(f"line {number}: unterminated string")
                tokens.append((line[position:end + 1], number))
                position = end + 1
            else:
                end = position
                while end < len(line) and not line[end].isspace():
                    end += 1
                word = line[position:end]
                if len(word) > 1 and word.endswith(";"):
                    tokens.append((word[:-1], number))
                    tokens.append((";", number))
                else:
                    tokens.append((word, number))
                position = end
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.database = DEFAULT_DATABASE

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def line(self):
        if self.index >= len(self.tokens):
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.index][1]

    def take(self):
        if self.index >= len(self.tokens):
            raise LefError("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def expect(self, word):
        line = self.line()
        token = self.take()
        if token != word:
            raise LefError(f"line {line}: expected '{word}', found '{token}'")

    # A missing semicolon must not swallow the next block, so a statement
    # stops with an error at any block keyword.
    def statement(self, context):
        line = self.line()
        words = []
        while True:
            token = self.take()
            if token == ";":
                break
            if token.upper() in STRUCTURE and words:
                raise LefError(f"line {line}: '{' '.join(words)}' in {context} lacks ';'")
            words.append(token)
        if not words:
            raise LefError(f"line {line}: empty statement in {context}")
        return words, line

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return

    def coordinate(self, text, line):
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise LefError(f"line {line}: '{text}' is not a number")
        if not value.is_finite():
            raise LefError(f"line {line}: '{text}' is not a number")
        grid = (value * self.database).to_integral_value(rounding=ROUND_HALF_EVEN)
        return (grid / self.database).normalize()


# ------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------

def read_units(reader):
    while reader.peek() != "END":
        words, line = reader.statement("UNITS")
        if words[0].upper() == "DATABASE" and len(words) == 3 and words[1].upper() == "MICRONS":
            try:
                reader.database = int(words[2])
            except ValueError:
                raise LefError(f"line {line}: bad DATABASE MICRONS '{words[2]}'")
            if reader.database <= 0:
                raise LefError(f"line {line}: bad DATABASE MICRONS '{words[2]}'")
    reader.expect("END")
    reader.expect("UNITS")


def read_port(reader, pin):
    layer = None
    while reader.peek() != "END":
        words, line = reader.statement(f"PIN {pin.name} PORT")
        keyword = words[0].upper()
        mask = ""
        if keyword != "LAYER" and len(words) > 2 and words[1].upper() == "MASK":
            mask = words[2]
            words = [words[0]] + words[3:]

        if keyword == "LAYER":
            options = words[2::2]
            if len(words) % 2 or any(option.upper() not in LAYER_OPTIONS for option in options):
                raise LefError(f"line {line}: unexpected '{' '.join(words)}' in PIN {pin.name}")
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {keyword} before any LAYER in PIN {pin.name}")
            values = [reader.coordinate(word, line) for word in words[1:]]
            if keyword == "RECT" and len(values) != 4:
                raise LefError(f"line {line}: RECT needs 4 values in PIN {pin.name}")
            if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"line {line}: POLYGON needs pairs of values in PIN {pin.name}")
            if keyword == "RECT":
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            pin.shapes.add((layer, keyword, mask, tuple(values)))
        elif keyword == "VIA":
            if len(words) != 4:
                raise LefError(f"line {line}: VIA needs x y name in PIN {pin.name}")
            point = tuple(reader.coordinate(word, line) for word in words[1:3])
            pin.shapes.add((words[3], keyword, mask, point))
        else:
            raise LefError(f"line {line}: unexpected '{' '.join(words)}' in PIN {pin.name}")
    reader.expect("END")


def read_pin(reader, macro):
    line = reader.line()
    pin = Pin(reader.take(), line)
    if pin.name in macro.pins:
        raise LefError(f"line {line}: PIN {pin.name} appears twice")

    while True:
        token = reader.peek()
        if token == "PORT":
            reader.take()
            read_port(reader, pin)
        elif token == "END":
            reader.take()
            reader.expect(pin.name)
            break
        else:
            words, line = reader.statement(f"PIN {pin.name}")
            keyword = words[0].upper()
            value = " ".join(word.upper() for word in words[1:])

            # Antenna values must still be well formed, since a lost ';' would
            # otherwise hide the statements behind it.
            if keyword in PIN_ATTRIBUTES and value in PIN_ATTRIBUTES[keyword]:
                pin.attributes[keyword] = value
            elif keyword.startswith("ANTENNA") and (len(words) == 2 or
                                                    (len(words) == 4 and words[2].upper() == "LAYER")):
                pass
            else:
                raise LefError(f"line {line}: unexpected '{' '.join(words)}' in PIN {pin.name}")

    if not pin.shapes:
        raise LefError(f"line {pin.line}: PIN {pin.name} has no port shapes")
    macro.pins[pin.name] = pin


def read_macro(reader, macro):
    while True:
        token = reader.peek()
        if token == "PIN":
            reader.take()
            read_pin(reader, macro)

        # OBS and antenna lines follow the routing inside the block, which a
        # stepping is free to change, so they are not compared.
        elif token == "OBS":
            reader.take()
            while reader.peek() != "END":
                reader.statement("OBS")
            reader.take()
        elif token == "DENSITY":
            reader.take()
            while reader.peek() != "END":
                reader.statement("DENSITY")
            reader.take()
        elif token == "END":
            reader.take()
            reader.expect(macro.name)
            return
        else:
            words, line = reader.statement(f"MACRO {macro.name}")
            keyword = words[0].upper()
            if keyword == "SIZE":
                if len(words) != 4 or words[2].upper() != "BY":
                    raise LefError(f"line {line}: bad SIZE '{' '.join(words)}'")
                macro.header["size"] = (reader.coordinate(words[1], line), "BY",
                                        reader.coordinate(words[3], line))
            elif keyword == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"line {line}: bad ORIGIN '{' '.join(words)}'")
                macro.header["origin"] = tuple(reader.coordinate(word, line) for word in words[1:])
            elif keyword == "FOREIGN":
                if len(words) not in (2, 4, 5):
                    raise LefError(f"line {line}: bad FOREIGN '{' '.join(words)}'")
                point = tuple(reader.coordinate(word, line) for word in words[2:4]) or ZERO
                orient = words[4].upper() if len(words) == 5 else "N"
                macro.header["foreign"] = (words[1],) + point + (orient,)
            elif keyword == "CLASS":
                macro.header["class"] = tuple(word.upper() for word in words[1:])
            elif keyword not in MACRO_IGNORED:
                raise LefError(f"line {line}: unexpected '{' '.join(words)}' in MACRO {macro.name}")


def read_lef(path, macro_name):
    with open(path, encoding="utf-8") as handle:
        reader = Reader(tokenize(handle.read()))

    macro = None
    while reader.peek() is not None:
        token = reader.take()
        keyword = token.upper()
        if keyword == "UNITS":
            read_units(reader)
        elif keyword == "MACRO":
            name = reader.take()
            if name != macro_name:
                reader.skip_block(name)
            elif macro is not None:
                raise LefError(f"MACRO {macro_name} appears twice")
            else:
                macro = Macro(name)
                read_macro(reader, macro)
        elif keyword in LIBRARY_BLOCKS:
            reader.skip_block(reader.take())
        elif keyword in ("PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(token)
        elif keyword == "END":
            if reader.peek() == "LIBRARY":
                break
            raise LefError(f"line {reader.line()}: unexpected END")
        else:
            reader.index -= 1
            reader.statement("library")

    if macro is None:
        raise LefError(f"no MACRO {macro_name}")
    if not macro.pins:
        raise LefError(f"MACRO {macro_name} has no pins")
    macro.header.setdefault("origin", ZERO)
    return macro


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def number(value):
    if not isinstance(value, Decimal):
        return str(value)
    value = value.normalize()
    return format(value.copy_abs() if value.is_zero() else value, "f")


def text(values):
    return " ".join(number(value) for value in values)


def shape_text(shape):
    layer, kind, mask, values = shape
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {text(values)}"


def summary(pin):
    layers = sorted({shape[0] for shape in pin.shapes})
    count = len(pin.shapes)
    direction = pin.attributes.get("DIRECTION", "no DIRECTION")
    plural = "" if count == 1 else "s"
    return f"{direction}, {count} shape{plural} on {' '.join(layers)}"


def offset(reference, layout):
    if reference[:3] != layout[:3] or len(reference[3]) != len(layout[3]):
        return None
    shifts = ({new - old for old, new in zip(reference[3][0::2], layout[3][0::2])},
              {new - old for old, new in zip(reference[3][1::2], layout[3][1::2])})
    if any(len(values) != 1 for values in shifts):
        return None
    return shifts[0].pop(), shifts[1].pop()


def compare_shapes(name, reference, layout):
    reference_layers = sorted({shape[0] for shape in reference.shapes})
    layout_layers = sorted({shape[0] for shape in layout.shapes})
    if reference_layers != layout_layers:
        return [f"layer PIN {name} reference {' '.join(reference_layers)}, "
                f"layout {' '.join(layout_layers)}"]

    only_reference = sorted(reference.shapes - layout.shapes)
    only_layout = sorted(layout.shapes - reference.shapes)
    if not only_reference and not only_layout:
        return []

    if len(only_reference) == len(only_layout):
        shifts = {offset(old, new) for old, new in zip(only_reference, only_layout)}
        if len(shifts) == 1 and None not in shifts:
            dx, dy = shifts.pop()
            count = len(only_reference)
            scope = "" if len(reference.shapes) == 1 else f" {count} of {len(reference.shapes)} shapes"
            return [f"moved PIN {name}{scope} by dx {number(dx)} dy {number(dy)} "
                    f"(reference {shape_text(only_reference[0])}, layout {shape_text(only_layout[0])})"]

    first_reference = shape_text(only_reference[0]) if only_reference else "none"
    first_layout = shape_text(only_layout[0]) if only_layout else "none"
    return [f"moved PIN {name} {len(only_reference)} reference shapes and {len(only_layout)} layout "
            f"shapes unmatched (first reference {first_reference}, first layout {first_layout})"]


def compare(reference, layout, own):
    header = []
    for key in ("size", "foreign", "origin", "class"):
        old = reference.header.get(key)
        new = layout.header.get(key)
        if old != new:
            old_text = text(old) if old else "absent"
            new_text = text(new) if new else "absent"
            header.append(f"{key} reference {old_text}, layout {new_text}")

    pins = {}
    for name in sorted(set(reference.pins) | set(layout.pins)):
        old = reference.pins.get(name)
        new = layout.pins.get(name)
        if new is None:
            pins[name] = [f"missing PIN {name} (reference {summary(old)})"]
            continue
        if old is None:
            if name not in own:
                pins[name] = [f"extra PIN {name} (layout {summary(new)})"]
            continue

        lines = []
        for attribute in PIN_ATTRIBUTES:
            old_value = old.attributes.get(attribute, "absent")
            new_value = new.attributes.get(attribute, "absent")
            if old_value != new_value:
                lines.append(f"{attribute.lower()} PIN {name} reference {old_value}, layout {new_value}")
        lines += compare_shapes(name, old, new)
        if lines:
            pins[name] = lines
    return header, pins


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF pins of two layouts.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macro", default="mapcache")
    parser.add_argument("--own", action="append", default=[],
                        help="a pin that only the layout has, by design")
    arguments = parser.parse_args()
    own = set(arguments.own)

    macros = []
    for label, path in (("reference", arguments.reference), ("layout", arguments.layout)):
        try:
            macros.append(read_lef(path, arguments.macro))
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"compare_pins: FAIL {label} {path} unreadable, {error}")
            return 1

    header, pins = compare(*macros, own)

    # Pins of the layout's own must be there, and only there
    for name in sorted(own):
        if name in macros[0].pins:
            pins[name] = [f"own PIN {name} is also in the reference"]
        elif name not in macros[1].pins:
            pins[name] = [f"own PIN {name} is missing from the layout"]
        else:
            print(f"OWN   PIN {name} (layout {summary(macros[1].pins[name])})")

    for line in header:
        print(f"FAIL  {line}")
    for lines in pins.values():
        for line in lines:
            print(f"FAIL  {line}")

    reference = macros[0]
    total = len(set(reference.pins) | set(macros[1].pins))
    if header or pins:
        keys = " ".join(line.split()[0] for line in header)
        macro_text = f", macro {keys} differs" if header else ""
        print(f"compare_pins: FAIL {len(pins)} of {total} pins differ{macro_text}")
        return 1

    shapes = sum(len(pin.shapes) for pin in reference.pins.values())
    own_text = f", {len(own)} own pin{'s' if len(own) != 1 else ''} of the layout: {' '.join(sorted(own))}" if own else ""
    print(f"compare_pins: PASS {len(reference.pins)} pins equal ({shapes} shapes){own_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
