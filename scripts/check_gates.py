# ============================================================================
# check_gates.py  Test enables of the clock gates in a netlist
# ============================================================================

import re
import sys

# The three matched gates at the clock root take scan_mode, every other gate
# takes scan_en, through buffers or pairs of inverters only.
ROOT_GATES = {"clocks.core_gate.gate", "clocks.half_gate.gate", "clocks.quarter_gate.gate"}
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}


def fail(message):
    print(f"FAIL gates {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_gates.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

# ============================================================================
# Drivers
# ============================================================================

module = re.search(r"^module\s+bpm\b.*?^endmodule", text, re.M | re.S)
if module is None:
    fail(f"no module bpm in {sys.argv[1]}")
body = module.group(0)
inputs = set()
for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
    inputs.update(name.strip() for name in names.split(","))

driver = {}
gates = {}
for cell, name, pins in INSTANCE.findall(body):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.strip().lstrip("\\")
    connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
    for pin, net in connections.items():
        if pin in OUTPUT_PINS:
            driver[net] = (cell, name, connections)
    if cell.startswith("ICG"):
        gates[name] = connections

if not gates:
    fail(f"no clock gate in {sys.argv[1]}")


def source(net):
    inverted = False
    for _ in range(64):
        if net in inputs:
            return f"inverted {net}" if inverted else net
        if net not in driver:
            return f"undriven net {net}"
        cell, name, connections = driver[net]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not REPEATER.match(cell):
            return f"{cell} {name}"
        net = connections.get("A")
    return f"a loop of buffers at {net}"

# ============================================================================
# Test enables
# ============================================================================

counts = {"scan_en": 0, "scan_mode": 0}
wrong = []
for name, connections in sorted(gates.items()):
    if "SE" not in connections:
        wrong.append(f"{name} has no SE connection")
        continue
    found = source(connections["SE"])
    wanted = "scan_mode" if name in ROOT_GATES else "scan_en"
    if found != wanted:
        wrong.append(f"{name} SE comes from {found}, not {wanted}")
    else:
        counts[found] += 1

missing = ROOT_GATES - set(gates)
if missing:
    wrong.append(f"root gates missing: {', '.join(sorted(missing))}")
print(f"FIGURE gates_scan_en {counts['scan_en']}")
print(f"FIGURE gates_scan_mode {counts['scan_mode']}")
if wrong:
    for line in wrong[:10]:
        print(f"FAIL gates {line}")
    fail(f"{len(wrong)} of {len(gates)} clock gates have the wrong test enable")
print(f"PASS gates {len(gates)} clock gates in {sys.argv[1]}: "
      f"{counts['scan_en']} on scan_en, {counts['scan_mode']} on scan_mode")
