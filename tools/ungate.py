#!/usr/bin/env python3
# ============================================================================
# ungate.py  Clock gates of a netlist as load enables
# ============================================================================
# ungate.py IN.v OUT.v
# eqcheck 0.14.0 finds no relation between the registers of the RTL and a
# netlist with inferred clock gates (INCONCLUSIVE under clock_gates:
# as_enables in every job tried), so the check is made on a copy in which
# each inferred gate stands as the enable that it implements. The flip-flops
# that a gate clocks take the gate's clock input, and their D pin takes
# (ENA | SE) ? D : Q. This is the claim of clock_gates: as_enables, and the
# timer's gating checks at sign-off cover the gate's own timing. The three
# root gates and the functional gates that the RTL instantiates (named
# *.gate) stay as cells.

import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\S+)(\s*)\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
REPEATER = re.compile(r"^(BUF|CKBUF|HB)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFFHQN|SDFH)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def stop(message):
    sys.exit(f"FAIL ungate {message}")


if len(sys.argv) != 3:
    stop("usage: ungate.py IN.v OUT.v")
source, target = sys.argv[1:]
text = open(source).read()

# ============================================================================
# Cells and nets
# ============================================================================

cells = []
loads = {}
for match in INSTANCE.finditer(text):
    cell, name = match.group(2), match.group(4).strip()
    if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(6))}
    index = len(cells)
    cells.append((match, cell, name, pins))
    for pin, net in pins.items():
        if net and pin not in OUTPUT_PINS:
            loads.setdefault(net, []).append((index, pin))

# ============================================================================
# Gated flip-flops
# ============================================================================
# A gate's output reaches its flip-flops directly or through clock buffers.

enables = {}
gates = 0
for index, (match, cell, name, pins) in enumerate(cells):
    if not cell.startswith("ICG") or name.lstrip("\\").endswith(".gate"):
        continue
    gates += 1
    for pin in ("CLK", "ENA", "SE", "GCLK"):
        if not pins.get(pin):
            stop(f"gate {name} has no {pin} net")
    front = [pins["GCLK"]]
    while front:
        net = front.pop()
        for load, pin in loads.get(net, []):
            load_cell, load_name, load_pins = cells[load][1:]
            if REPEATER.match(load_cell) and pin == "A":
                front.append(load_pins["Y"])
            elif FLOP.match(load_cell) and pin == "CLK":
                enables[load] = (pins["CLK"], pins["ENA"], pins["SE"], index)
            else:
                stop(f"gate {name} drives {load_name}/{pin} ({load_cell}), not a flip-flop clock")
if gates == 0:
    stop(f"no inferred clock gate in {source}")

# ============================================================================
# Rewrite
# ============================================================================

removed = {gate for *_, gate in enables.values()}
pieces = []
wires = []
extra = []
last = 0
for index, (match, cell, name, pins) in enumerate(cells):
    if index not in enables and index not in removed:
        continue
    pieces.append(text[last:match.start()])
    last = match.end()
    if index in removed:
        continue
    clock, enable, test_enable, _ = enables[index]
    if not pins.get("D") or not pins.get("QN"):
        stop(f"flip-flop {name} has no D or QN net")
    hold = f"ungate_d_{index}"
    wires.append(f"  wire {hold};\n")
    extra.append(f"  assign {hold} = ({enable} | {test_enable} ) ? {pins['D']} : ~{pins['QN']} ;\n")
    body = re.sub(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".CLK({clock} )", match.group(6), count=1)
    body = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".D({hold})", body, count=1)
    pieces.append(f"{match.group(1)}{cell}{match.group(3)}{match.group(4)}{match.group(5)}({body});")
pieces.append(text[last:])
result = "".join(pieces)

# The new wires are declared ahead of the first cell, which uses them.
first = cells[0][0].start()
result = result[:first] + "".join(wires) + result[first:]

end = result.rfind("endmodule")
if end < 0:
    stop(f"no endmodule in {source}")
result = result[:end] + "".join(extra) + result[end:]
open(target, "w").write(result)
print(f"ungate: {gates} inferred gates as enables of {len(enables)} flip-flops")
