# ============================================================================
# check_spares.py  Spare cell modules of a placed and a final layout
# ============================================================================

import argparse
import re
import sys

# ============================================================================
# Module contents
# ============================================================================

MODULES = 52
SHARE_PCT = (1.0, 2.0)
GATES = {
    "INVx2": 2, "BUFx2": 2, "NAND2x1": 2, "NAND3x1": 1, "NOR2x1": 2, "NOR3x1": 1,
    "AOI21x1": 1, "OAI21x1": 1, "AOI22x1": 1, "OAI22x1": 1, "AO22x1": 1,
    "XOR2x1": 2, "XNOR2x1": 2,
}
INPUTS = {
    "INVx2": "A", "BUFx2": "A", "NAND2x1": "A B", "NAND3x1": "A B C", "NOR2x1": "A B",
    "NOR3x1": "A B C", "AOI21x1": "A1 A2 B", "OAI21x1": "A1 A2 B", "AOI22x1": "A1 A2 B1 B2",
    "OAI22x1": "A1 A2 B1 B2", "AO22x1": "A1 A2 B1 B2", "XOR2x1": "A B", "XNOR2x1": "A B",
}
LIBRARY = "_ASAP7_75t_L"

MIX = {"tie_low": "TIELOx1" + LIBRARY, "tie_high": "TIEHIx1" + LIBRARY}
for gate, count in GATES.items():
    for index in range(count):
        MIX[f"{gate.lower()}_{index}"] = gate + LIBRARY
for index in range(2):
    MIX[f"flop_{index}"] = "SDFHx1" + LIBRARY

SPARE = re.compile(r"^(spare_x\d+_y\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DRIVERS = {"Y", "Q", "QN", "GCLK"}
OUTSIDE = ("TAPCELL", "FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL spares {message}")


def stop(message):
    print(f"FAIL spares {message}")
    sys.exit(1)

# ============================================================================
# DEF reader
# ============================================================================


def read_def(path, with_nets):
    components, pins, members, units = {}, {}, {}, None
    section, declared, nets_read, statement, net = None, {}, 0, "", None
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if section == "COMPONENTS" and not with_nets:
                break
            section = None
            continue

        # Components
        if section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            words, statement = statement.split(), ""
            status, place = "UNPLACED", None
            for position, word in enumerate(words[:-5]):
                if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                    status = word
                    place = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
            components[words[1]] = (words[2], status, place)
            continue

        # Connections of a net, up to its first option
        if words[0] == "-":
            net, statement = words[1], line.split(None, 2)[2] if len(words) > 2 else ""
            nets_read += 1
        elif net is not None:
            statement += line
        else:
            continue
        if "+" in statement or ";" in statement:
            for instance, pin in CONNECTION.findall(re.split(r"[+;]", statement)[0]):
                pins[(instance, pin)] = net
                members.setdefault(net, []).append((instance, pin))
            net = None
    handle.close()

    if units is None:
        stop(f"no UNITS DISTANCE line in {path}")
    if declared.get("COMPONENTS") != len(components):
        stop(f"{path}: read {len(components)} components, declared {declared.get('COMPONENTS')}")
    if with_nets and declared.get("NETS") != nets_read:
        stop(f"{path}: read {nets_read} nets, declared {declared.get('NETS')}")
    return components, pins, members, units

# ============================================================================
# Inputs
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("final")
parser.add_argument("--used", default="")
parser.add_argument("--max-distance", type=float, required=True)
arguments = parser.parse_args()

placed, _, _, placed_units = read_def(arguments.placed, False)
final, pins, members, units = read_def(arguments.final, True)

used = set()
if arguments.used:
    try:
        used = {line.strip() for line in open(arguments.used) if line.strip()}
    except OSError as error:
        stop(f"cannot read the used cell list {arguments.used}: {error}")
for name in sorted(used - {name for name in final if SPARE.match(name)}):
    fail(f"used cell {name} is not a spare cell of {arguments.final}")


def modules_of(components, path):
    modules = {}
    for name, (master, _, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if match is None or match.group(2) not in MIX:
                fail(f"{name} in {path} is no cell of a spare module")
                continue
            modules.setdefault(match.group(1), {})[match.group(2)] = master
    return modules

# ============================================================================
# Count and mix
# ============================================================================

placed_modules = modules_of(placed, arguments.placed)
modules = modules_of(final, arguments.final)
spares = sorted(name for name in final if SPARE.match(name) and SPARE.match(name).group(2) in MIX)
print(f"FIGURE spares_modules {len(modules)}")
print(f"FIGURE spares_cells {len(spares)}")

for path, found in ((arguments.placed, placed_modules), (arguments.final, modules)):
    cells = sum(len(cells) for cells in found.values())
    if len(found) != MODULES or cells != MODULES * len(MIX):
        fail(f"{path} holds {len(found)} modules of {cells} cells, not {MODULES} of {MODULES * len(MIX)}")
    for module, cells in sorted(found.items()):
        if cells != MIX:
            wrong = sorted(kind for kind in set(cells) | set(MIX) if cells.get(kind) != MIX.get(kind))
            fail(f"{module} in {path} differs from the module mix in {', '.join(wrong)}")

# ============================================================================
# Places
# ============================================================================

def where(place, scale):
    if place is None:
        return "no place"
    return f"({place[0] / scale:.3f}, {place[1] / scale:.3f}) {place[2]}"


for name in sorted(set(spares) | {name for name in placed if name.startswith("spare_")}):
    if name not in final:
        fail(f"{name} is missing from {arguments.final}")
    elif name not in placed:
        fail(f"{name} is not in {arguments.placed}")
    elif final[name][0] != placed[name][0]:
        fail(f"{name} changed from {placed[name][0]} to {final[name][0]}")
    elif final[name][2] != placed[name][2] or units != placed_units:
        fail(f"{name} moved from {where(placed[name][2], placed_units)} to {where(final[name][2], units)}")
    elif final[name][1] != "FIXED":
        fail(f"{name} is {final[name][1]}, not FIXED")

# ============================================================================
# Connections
# ============================================================================
# A pin drives a net if it is a cell output of the list or a port. The tie
# cells' outputs are left out, so that a tied clock or scan input fails.


def driven(instance, pin):
    net = pins.get((instance, pin))
    if net is None:
        return False
    return any(other == "PIN" or (other != instance and name in DRIVERS)
               for other, name in members[net])


changed = []
for name in spares:
    module, kind = SPARE.match(name).groups()
    low = f"{module}_tied_low"
    gate = final[name][0].replace(LIBRARY, "")
    tied = True
    if kind == "tie_low":
        if pins.get((name, "L")) != low:
            fail(f"{name} L is not on {low}")
        continue
    if kind == "tie_high":
        tied = (name, "H") not in pins
    elif kind.startswith("flop_"):
        tied = pins.get((name, "D")) == low
        for pin in ("CLK", "SE", "SI"):
            if not driven(name, pin):
                fail(f"{name} {pin} is not on a driven net")
        if (name, "QN") not in pins:
            fail(f"{name} QN is on no net")
    elif gate in INPUTS:
        tied = (all(pins.get((name, pin)) == low for pin in INPUTS[gate].split())
                and (name, "Y") not in pins)
    if tied and name in used:
        fail(f"{name} is listed as used but is still tied and open")
    elif not tied and name not in used:
        fail(f"{name} is no longer tied low and open, and is not listed as used")
    elif not tied:
        changed.append(name)

print(f"FIGURE spares_used {len(changed)} {' '.join(changed)}".rstrip())

# ============================================================================
# Distance to the nearest module
# ============================================================================

scale = 1.0 / units
anchors = [final[f"{module}_tie_low"][2] for module in sorted(modules)
           if final.get(f"{module}_tie_low", (None, None, None))[2]]
worst, worst_register = None, None
for name, (master, _, place) in final.items():
    if master.startswith(("SDFH", "SDFL")) and not name.startswith("spare_") and place and anchors:
        distance = min(abs(place[0] - x) + abs(place[1] - y) for x, y, _ in anchors) * scale
        if worst is None or distance > worst:
            worst, worst_register = distance, name
if worst is None:
    stop(f"no register or no module found in {arguments.final}")
print(f"FIGURE spares_worst_distance_um {worst:.2f} {worst_register}")
if worst > arguments.max_distance:
    fail(f"register {worst_register} lies {worst:.2f} um from the nearest module, over {arguments.max_distance:g} um")

# ============================================================================
# Share of the placed instances
# ============================================================================

counted = sum(1 for master, status, _ in final.values()
              if status in ("PLACED", "FIXED", "COVER") and not master.startswith(OUTSIDE))
share = 100.0 * len(spares) / counted if counted else 0.0
print(f"FIGURE spares_share_pct {share:.2f}")
if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
    fail(f"spare share {share:.2f} percent of {counted} placed instances is outside {SHARE_PCT[0]:g} to {SHARE_PCT[1]:g}")

if failures:
    stop(f"{len(failures)} faults in the spare cells of {arguments.final}")
print(f"PASS spares {len(modules)} modules of {len(spares)} cells in {arguments.final}, "
      f"{len(changed)} used, worst register {worst:.2f} um away")
