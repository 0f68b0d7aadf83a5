#!/usr/bin/env python3
# ==============================================================================
# drop_output.py
# Turns top-level output ports of a netlist into wires
# ==============================================================================
"""drop_output.py NETLIST COPY PORT.. : the copy lacks the named outputs, whose nets stay inside."""

import re
import sys

source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    header = re.search(r"\bmodule\s+mapcache\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output.py: no module header in {source}")
    listed = [name.strip() for name in header.group(1).split(",")]
    if port not in listed:
        sys.exit(f"drop_output.py: {port} is not a port of {source}")
    kept = ", ".join(name for name in listed if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match[1]}wire{match[2]}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_output.py: no output declaration of {port} in {source}")

open(copy, "w").write(text)
