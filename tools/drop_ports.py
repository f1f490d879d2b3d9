#!/usr/bin/env python3
# ============================================================================
# drop_ports.py  Copy of a netlist without some output ports
# ============================================================================
# drop_ports.py IN.v OUT.v PORT..
# Each named output of the top becomes a plain wire, so that the check leaves
# the rewired scan outputs out of both designs.

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    name = re.escape(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", re.M)
    text, found = declaration.subn(r"\1wire\2" + port + ";", text)
    if found == 0:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [item.strip() for item in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {port} is not in the port list of {source}")
    kept = ",\n    ".join(item for item in names if item != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]

open(target, "w").write(text)
