#!/usr/bin/env python3
"""Pins of an abstract, without their shapes.

Usage: lef_pins.py LEF

Prints one line per pin of the LEF's macro: its name, direction, use and
the layers of its shapes, sorted by name. Two abstracts of one block in
different outlines give the same lines when the block keeps its pins,
their directions and their layers.
"""

import sys


def pins(path):
    found = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                found[name] = {"direction": "", "use": "", "layers": set()}
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                found[name]["direction"] = words[1]
            elif words[0] == "USE":
                found[name]["use"] = words[1]
            elif words[0] == "LAYER":
                found[name]["layers"].add(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    found = pins(sys.argv[1])
    if not found:
        sys.exit(f"lef_pins: no pins in {sys.argv[1]}")
    for name in sorted(found):
        pin = found[name]
        if not pin["direction"] or not pin["layers"]:
            sys.exit(f"lef_pins: pin {name} has no direction or no layer")
        print(name, pin["direction"], pin["use"], " ".join(sorted(pin["layers"])))


if __name__ == "__main__":
    main()
