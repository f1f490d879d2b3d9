# ============================================================================
# breakdown.py  Instances, hold buffers and power of a layout
# ============================================================================

import argparse
import collections
import gc
import os
import re
import sys
import tomllib

STAGES = "2_floorplan,3_scan,4_place,5_cts,5_hold,6_route,8_eco"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D",
              "E", "CLK", "ENA", "SE", "SI", "RESETN", "SETN",
              "clk", "addr_in", "wd_in", "we_in", "ce_in"}


def stop(message):
    sys.exit(f"FAIL breakdown {message}")


def need(path):
    if not os.path.isfile(path):
        sys.exit(f"usage: breakdown.py --build DIR --power TSV [--stages LIST] [--limits TOML]\n"
                 f"FAIL breakdown missing file {path}")
    return path


# Classes
CLASSES = [
    ("flop", "flip-flops (DFF*, SDF*)"),
    ("gate_rtl", "clock gates, instantiated (*.gate)"),
    ("gate_inferred", "clock gates, inferred by synthesis"),
    ("clock_mux", "test clock multiplexers"),
    ("clock_buffer", "clock tree buffers (clkbuf*)"),
    ("enable_mux", "enable multiplexers"),
    ("inverter", "inverters"),
    ("hold", "hold buffers (holdN)"),
    ("repair_buffer", "timing repair buffers (rebufferN, splitN)"),
    ("repair_inverter", "timing repair inverters (rebufferN, splitN)"),
    ("slew", "slew and load repair (load_slewN)"),
    ("input", "input port buffers (inputN)"),
    ("output", "output port buffers (outputN)"),
    ("scan_enable", "scan-enable tree (scan_enable_*)"),
    ("scan_gate", "scan-in and scan-out gates"),
    ("remap", "remapped logic (remapN)"),
    ("synth_buffer", "other buffers, synthesis names"),
    ("tie", "tie cells"),
    ("spare", "spare cells (spare_*), taken or not"),
    ("logic", "other logic"),
    ("macro", "macros (fakeram*)"),
]
LABEL = dict(CLASSES)

FLOW_NAMES = [
    (r"hold\d+", "hold"),
    (r"(rebuffer|split)\d+", "repair"),
    (r"load_slew\d+", "slew"),
    (r"input\d+", "input"),
    (r"output\d+", "output"),
    (r"clkbuf_\w+", "clock_buffer"),
    (r"scan_enable_\w+", "scan_enable"),
    (r"scan_(in|out)_gate_\d+", "scan_gate"),
    (r"remap\d+", "remap"),
    (r"spare_x\d+_y\d+_\w+", "spare"),
]
FLOW_NAMES = [(re.compile(pattern), purpose) for pattern, purpose in FLOW_NAMES]
CELL = re.compile(r"([A-Z][A-Z0-9]*?)x(p?\d+)\w*_ASAP7_75t_(L|SL|R)")
SYNTHESIS_NAME = re.compile(r"_\d+_")
MUX_CELL = re.compile(r"_mux\.select_(gate|inverter)$")
LOGIC = re.compile(r"N?AND[2-5]|N?OR[2-5]|XN?OR2|AOI?[0-9]+|OAI?[0-9]+|A2O1A1O?1?I|O2A1O1I|MAJI?|FA|HA")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}


FAMILIES = {}


def family(master):
    if master not in FAMILIES:
        match = CELL.fullmatch(master)
        FAMILIES[master] = match.group(1) if match else None
    return FAMILIES[master]


def function(master):
    kind = family(master)
    if kind in BUFFERS:
        return "BUF"
    return "INV" if kind in INVERTERS else kind


def classify(name, master):
    if master.startswith("fakeram"):
        return "macro"
    kind = family(master)
    if kind is None:
        return None
    purpose = None
    hierarchical = "." in name or "$" in name
    if not hierarchical and not SYNTHESIS_NAME.fullmatch(name):
        purpose = next((purpose for pattern, purpose in FLOW_NAMES if pattern.fullmatch(name)), None)
        if purpose is None:
            return None
    if purpose == "spare":
        return "spare"
    flop = kind.startswith("DFF") or kind.startswith("SDF")
    if flop or kind == "ICG":
        if purpose is not None:
            return None
        if flop:
            return "flop"
        if name.endswith(".gate"):
            return "gate_rtl"
        return "gate_inferred"
    if purpose in ("hold", "input", "output"):
        return purpose if kind in BUFFERS else None
    if purpose == "repair":
        if kind in BUFFERS:
            return "repair_buffer"
        return "repair_inverter" if kind in INVERTERS else None
    if purpose in ("slew", "clock_buffer", "scan_enable"):
        return purpose if kind in BUFFERS | INVERTERS else None
    if purpose in ("scan_gate", "remap"):
        return purpose if LOGIC.fullmatch(kind) or kind in BUFFERS | INVERTERS else None
    if hierarchical and MUX_CELL.search(name):
        return "clock_mux"
    if kind in INVERTERS:
        return "inverter"
    if kind in BUFFERS:
        return "synth_buffer"
    if kind in ("TIEHI", "TIELO"):
        return "tie"
    return "logic" if LOGIC.fullmatch(kind) else None


def classify_all(cells, path):
    classes = {}
    for name, master in cells.items():
        kind = classify(name, master)
        if kind is None:
            stop(f"{path}: instance {name} ({master}) fits no class")
        classes[name] = kind
    return classes


# DEF components
def read_def(path):
    cells = {}
    physical = 0
    declared = None
    prefixes = tuple(prefix.encode() for prefix in PHYSICAL)
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            stop(f"{path}: no COMPONENTS section")
        for line in stream:
            if line.startswith(b"END COMPONENTS"):
                break
            fields = line.split(None, 3)
            if fields and fields[0] == b"+":
                continue
            if len(fields) < 3 or fields[0] != b"-":
                stop(f"{path}: unparsed component line '{line.decode(errors='replace').strip()[:80]}'")
            if fields[2].startswith(prefixes):
                physical += 1
                continue
            name, master = fields[1].decode().replace("\\", ""), fields[2].decode()
            if name in cells:
                stop(f"{path}: instance {name} appears twice")
            cells[name] = master
        else:
            stop(f"{path}: no END COMPONENTS")
    if len(cells) + physical != declared:
        stop(f"{path}: {len(cells) + physical} components read, {declared} declared")
    return cells, physical


# Verilog netlist
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)|([^\s,])")


CONSTANT = re.compile(r"\d*'[bdh][0-9a-fA-FxXzZ]+")
PLAIN = re.compile(r"[^\s{}\\',]+")
NET = re.compile(r"[^\s{}]+")
ESCAPED_BIT = re.compile(r"\s+(\[\d+\])$")


def net_names(expression, where):
    if PLAIN.fullmatch(expression):
        return [expression]
    if expression.startswith("{"):
        if not expression.endswith("}"):
            stop(f"{where}: unparsed concatenation")
        items = expression[1:-1].split(",")
    else:
        items = [expression]
    nets = []
    for item in items:
        item = item.strip()
        if item.startswith("\\"):
            item = ESCAPED_BIT.sub(r"\1", item[1:])
        if CONSTANT.fullmatch(item):
            nets.append(None)
        elif NET.fullmatch(item):
            nets.append(item)
        else:
            stop(f"{where}: unparsed net '{item[:60]}'")
    return nets


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule" or not statements[0].strip().startswith("module "):
        stop(f"{path}: not one flat module")
    statements[-1] = ""
    ports = {}
    cells = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            declared = re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement)
            for port in declared.split(","):
                ports[port.strip()] = keyword
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            stop(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = []
        for pin, expression, stray in CONNECTION.findall(body):
            if stray:
                stop(f"{path}: unparsed connections of {name}")
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                stop(f"{path}: pin {pin} of {name} ({master}) has no known direction")
            pins.append((pin, net_names(expression, f"{path} {name}.{pin}") if expression else []))
        if name in cells:
            stop(f"{path}: instance {name} appears twice")
        cells[name] = (master, pins)
    return ports, cells


class Graph:
    def __init__(self, ports, cells, path):
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.pin_net = {}
        for port, direction in ports.items():
            if direction == "inout":
                stop(f"{path}: inout port {port}")
        for name, (master, pins) in cells.items():
            for pin, nets in pins:
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            stop(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
                if len(nets) == 1:
                    self.pin_net[name, pin] = nets[0]
        for net in list(self.sinks):
            if net not in self.driver:
                if ports.get(net.split("[")[0]) != "input":
                    stop(f"{path}: net {net} has sinks and no driver")
                self.driver[net] = ("port", net)
        for net in list(self.driver):
            if ports.get(net.split("[")[0]) == "output":
                self.sinks[net].append(("port", net))

    def master(self, name):
        return self.cells[name][0]

    def source(self, net, skip):
        # Walk back through the cells that skip() accepts.
        seen = set()
        while net in self.driver:
            name, pin = self.driver[net]
            if name == "port" or not skip(name) or net in seen:
                return name, pin
            seen.add(net)
            net = self.pin_net.get((name, "A"))
        return None, None


def module_of(name):
    if "." not in name:
        return "(synthesis name)"
    return re.sub(r"(\[\d+\])+$", "", name.split(".", 1)[0])


# Printing
def table(title, headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers] + rows if row != ["-"]) for index in range(len(headers))]
    rule = "  ".join("-" * width for width in widths)
    print(title)
    print()
    print("  ".join(header.ljust(width) if index == 0 else header.rjust(width)
                    for index, (header, width) in enumerate(zip(headers, widths))).rstrip())
    print(rule)
    for row in rows:
        if row == ["-"]:
            print(rule)
            continue
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


def section(title):
    print("=" * 78)
    print(title)
    print("=" * 78)
    print()


def number(value):
    return f"{value:,}"


# Connectivity
PASS = {"inverter", "repair_buffer", "repair_inverter", "slew", "input", "output", "synth_buffer"}


def enable_muxes(graph, classes):
    # Buffers that the repair steps put on the D net or the feedback are looked through,
    # so that the count does not change with hold and timing repair.
    def buffer(name):
        return family(graph.master(name)) in BUFFERS

    found, strict = set(), set()
    for flop in (name for name, kind in classes.items() if kind == "flop"):
        for skip, result in ((buffer, found), (lambda name: False, strict)):
            cell, _ = graph.source(graph.pin_net.get((flop, "D")), skip)
            if cell in (None, "port") or classes[cell] == "flop":
                continue
            for pin, nets in graph.cells[cell][1]:
                if pin in OUTPUT_PINS:
                    continue
                for net in filter(None, nets):
                    source, _ = graph.source(net, skip)
                    if source not in (None, "port") and family(graph.master(source)) in INVERTERS:
                        source, _ = graph.source(graph.pin_net.get((source, "A")), skip)
                    if source == flop:
                        result.add(cell)
    return found, strict


def qn_inverters(graph, classes):
    direct = buffered = 0
    for name, kind in classes.items():
        if kind != "inverter":
            continue
        net = graph.pin_net.get((name, "A"))
        if graph.driver.get(net, (None, None))[1] == "QN":
            direct += 1
        elif graph.source(net, lambda cell: family(graph.master(cell)) in BUFFERS)[1] == "QN":
            buffered += 1
    return direct, buffered


def clock_network(graph, classes):
    # Walk back from every clock pin. Only the clock inputs of a gate or multiplexer are followed.
    follow = {"clock_buffer": ("A",), "gate_rtl": ("CLK",), "gate_inferred": ("CLK",),
              "clock_mux": ("A1", "B1")}
    stack = [graph.pin_net.get((name, pin)) for name, kind in classes.items()
             if kind in ("flop", "macro") for pin in ("CLK", "clk")]
    seen = set()
    scan_clock = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        cell, _ = graph.driver.get(net, ("port", None))
        if cell == "port":
            continue
        if classes[cell] not in follow:
            stop(f"{cell} ({graph.master(cell)}) lies on a clock net but not in the clock tree")
        stack += [graph.pin_net.get((cell, pin)) for pin in follow[classes[cell]]]
        if classes[cell] == "clock_buffer":
            if graph.source(net, lambda name: classes[name] == "clock_buffer") == ("port", "scan_clk"):
                scan_clock.add(cell)
    return scan_clock


def sink_class(graph, classes, cell, pin):
    if cell == "port":
        return f"output port {pin.split('[')[0]}"
    kind = classes[cell]
    if kind == "flop":
        if pin == "D":
            return f"flip-flop D pin, {module_of(cell)}"
        return "scan SI pin" if pin == "SI" else f"flip-flop {pin} pin"
    if kind == "macro":
        return f"SRAM {pin} pin"
    if kind in ("scan_gate", "scan_enable"):
        return LABEL[kind]
    if kind in ("gate_rtl", "gate_inferred"):
        return f"clock gate {pin} pin"
    return "logic"


def launch_class(graph, classes, cell, pin):
    if cell is None:
        return "no driver"
    if cell == "port":
        return f"input port {pin.split('[')[0]}"
    kind = classes[cell]
    if kind == "flop":
        return f"flip-flop, {module_of(cell)}"
    if kind == "macro":
        return f"SRAM output, {graph.master(cell)}"
    return LABEL[kind] if kind == "scan_gate" else "logic"


def hold_chains(graph, classes):
    # Buffers and inverters between hold buffers or after the last are looked through, so a
    # chain ends at the pin that the repair protected.
    def passing(name):
        return classes[name] in PASS

    holds = [name for name, kind in classes.items() if kind == "hold"]
    heads = []
    for name in holds:
        source, _ = graph.source(graph.pin_net.get((name, "A")), passing)
        if source == "port" or classes.get(source) != "hold":
            heads.append(name)
    chains = []
    visited = set()
    for head in heads:
        stack, buffers, sinks = [head], 0, []
        while stack:
            cell = stack.pop()
            if cell in visited:
                continue
            visited.add(cell)
            buffers += classes[cell] == "hold"
            for sink, pin in graph.sinks.get(graph.pin_net.get((cell, "Y")), []):
                if sink != "port" and (classes[sink] == "hold" or passing(sink)):
                    stack.append(sink)
                else:
                    sinks.append(sink_class(graph, classes, sink, pin))
        launcher = launch_class(graph, classes, *graph.source(graph.pin_net.get((head, "A")), passing))
        chains.append((launcher, buffers, sinks))
    if sum(buffers for _, buffers, _ in chains) != len(holds):
        stop(f"hold chains hold {sum(buffers for _, buffers, _ in chains)} of {len(holds)} hold buffers")
    return chains


# Stage tables
def stage_tables(synthesis, stages, order):
    section("1 Instances by stage")
    rows = []
    previous = synthesis[1]
    for stage, cells, physical, _ in [synthesis] + stages:
        added = cells.keys() - previous.keys()
        removed = previous.keys() - cells.keys()
        kept = cells.keys() & previous.keys()
        changed = [name for name in kept if cells[name] != previous[name]]
        swapped = sum(function(cells[name]) != function(previous[name]) for name in changed)
        macros = sum(master.startswith("fakeram") for master in cells.values())
        changes = [number(len(added)), number(len(removed)), number(len(changed) - swapped), number(swapped),
                   number(physical)]
        if cells is synthesis[1]:
            changes = [""] * 5
        rows.append([stage, number(len(cells)), number(len(cells) - macros), number(macros)] + changes)
        previous = cells
    print("Instances are counted without tap, filler and decap cells, which are listed apart.")
    print("Added and removed compare names with the stage before. A changed master under the")
    print("same name is counted as resized (same function) or swapped (new function).")
    print()
    table("Table 1.1  Instances at each stage",
          ["stage", "instances", "cells", "macros", "added", "removed", "resized", "swapped",
           "tap/fill"], rows)

    columns = [synthesis] + stages
    counts = [collections.Counter(classes.values()) for _, _, _, classes in columns]
    rows = [[LABEL[kind]] + [number(count[kind]) for count in counts]
            for kind in order if kind != "enable_mux" and any(count[kind] for count in counts)]
    rows += [["-"], ["total"] + [number(sum(count.values())) for count in counts]]
    print("Enable multiplexers need connectivity, so they are counted with other logic here.")
    print()
    table("Table 1.2  Instances by class at each stage", ["class"] + [column[0] for column in columns], rows)

    changes = [(set(), columns[0][3], set())]
    for (_, before, _, _), (_, after, _, classes) in zip(columns, columns[1:]):
        changes.append((after.keys() - before.keys(), classes, before.keys() - after.keys()))
    rows = []
    for kind in order:
        row = [LABEL[kind]]
        for before, after in zip(changes, changes[1:]):
            plus = sum(1 for name in after[0] if after[1][name] == kind)
            minus = sum(1 for name in after[2] if before[1][name] == kind)
            row.append(" ".join(([f"+{plus:,}"] if plus else []) + ([f"-{minus:,}"] if minus else [])))
        if any(row[1:]):
            rows.append(row)
    table("Table 1.3  Instances added and removed by each stage, by class",
          ["class"] + [column[0] for column in stages], rows)


# Final stage
def class_table(final, synthesis):
    section("2 Instances by class")
    columns = []
    for stage, graph, classes in (synthesis, final):
        found, strict = enable_muxes(graph, classes)
        for cell in found:
            if classes[cell] == "logic":
                classes[cell] = "enable_mux"
        count = collections.Counter(classes.values())
        count["strict_mux"] = sum(classes[cell] == "enable_mux" for cell in strict)
        count["mux_elsewhere"] = sum(classes[cell] != "enable_mux" for cell in found)
        count["qn_direct"], count["qn_buffered"] = qn_inverters(graph, classes)
        count["mux_cells"] = collections.Counter(family(graph.master(cell)) for cell in found)
        columns.append(count)
    print("An enable multiplexer drives a flip-flop D pin and takes that flip-flop's own output")
    print("at an input, directly or through one inverter. Buffers on either path are looked")
    print("through, and the count without any buffer in either path is given below it.")
    print()
    rows = []
    for kind, label in CLASSES:
        rows.append([label] + [number(count[kind]) for count in columns])
        if kind == "enable_mux":
            rows.append(["  with no buffer in either path"] + [number(count["strict_mux"]) for count in columns])
            rows.append(["  left in another class (not counted)"]
                        + [number(count["mux_elsewhere"]) for count in columns])
        if kind == "inverter":
            rows.append(["  input from a flip-flop QN pin"] + [number(count["qn_direct"]) for count in columns])
            rows.append(["  the same, through buffers"] + [number(count["qn_buffered"]) for count in columns])
    rows += [["-"], ["total"] + [number(sum(count[kind] for kind, _ in CLASSES)) for count in columns]]
    table("Table 2.1  Instances by class", ["class", synthesis[0], final[0]], rows)

    cells = columns[0]["mux_cells"] + columns[1]["mux_cells"]
    main = [name for name, count in cells.most_common() if count >= 20]
    rows = [[name] + [number(count["mux_cells"][name]) for count in columns] for name in main]
    rows.append(["others"] + [number(sum(count["mux_cells"][name] for name in cells if name not in main))
                              for count in columns])
    rows += [["-"], ["total"] + [number(sum(count["mux_cells"].values())) for count in columns]]
    print("The enable multiplexers, with those left in another class, are made of these cells.")
    print()
    table("Table 2.2  Enable multiplexers by cell", ["cell", synthesis[0], final[0]], rows)


def hold_tables(final):
    section("3 Hold buffers")
    stage, graph, classes = final
    chains = hold_chains(graph, classes)
    by_sink = collections.defaultdict(lambda: [0, 0, 0])
    by_launch = collections.defaultdict(lambda: [0, 0])
    for launcher, buffers, sinks in chains:
        kinds = set(sinks)
        row = by_sink[kinds.pop() if len(kinds) == 1 else "several classes" if kinds else "no sink"]
        row[0] += 1
        row[1] += buffers
        for sink in sinks:
            by_sink[sink][2] += 1
        by_launch[launcher][0] += 1
        by_launch[launcher][1] += buffers
    print(f"A chain starts at a hold buffer of {stage} that no hold buffer drives. Buffers and")
    print("inverters along the chain and after its end are looked through. A chain whose end")
    print("sinks fall in more than one class is listed apart, and its sinks are still counted.")
    print()
    rows = [[name] + [number(value) for value in values]
            for name, values in sorted(by_sink.items(), key=lambda item: -item[1][1] * 10**6 - item[1][2])]
    rows += [["-"], ["total", number(len(chains)), number(sum(row[1] for row in by_sink.values())),
                     number(sum(row[2] for row in by_sink.values()))]]
    table("Table 3.1  Hold chains by end sink", ["end sink", "chains", "buffers", "sink pins"], rows)
    rows = [[name] + [number(value) for value in values]
            for name, values in sorted(by_launch.items(), key=lambda item: -item[1][1])]
    rows += [["-"], ["total", number(len(chains)), number(sum(row[1] for row in by_launch.values()))]]
    table("Table 3.2  Hold chains by launching driver", ["launching driver", "chains", "buffers"], rows)


# Power
ZERO = ["0.0"] * 4
GROUPS = [
    ("clock tree", "clock tree buffers", {"clock_buffer"}),
    ("clock tree", "scan-clock buffers", {"scan_clock_buffer"}),
    ("clock tree", "clock gates", {"gate_rtl", "gate_inferred"}),
    ("clock tree", "test clock multiplexers", {"clock_mux"}),
    ("registers", "flip-flops", {"flop"}),
    ("combinational logic", "hold buffers", {"hold"}),
    ("combinational logic", "repair buffers and inverters", {"repair_buffer", "repair_inverter", "slew"}),
    ("combinational logic", "inverters", {"inverter"}),
    ("combinational logic", "other logic", {"enable_mux", "input", "output", "scan_enable", "scan_gate",
                                            "remap", "synth_buffer", "tie", "logic"}),
    ("spare cells", "spare cells, taken or not", {"spare"}),
    ("macros", "macros", {"macro"}),
    ("physical cells", "tap, filler and decap cells", {"physical"}),
]


def power_tables(final, path, limits):
    section("4 Power")
    stage, graph, classes = final
    classes = dict(classes)
    for cell in clock_network(graph, classes):
        classes[cell] = "scan_clock_buffer"
    group_of = {kind: index for index, (_, _, kinds) in enumerate(GROUPS) for kind in kinds}
    sums = [[0, 0.0, 0.0, 0.0, 0.0] for _ in GROUPS]
    total = [0.0] * 4
    seen = set()
    masters = collections.Counter()
    physical = sums[group_of["physical"]]
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{path}: unexpected header {header}")
        for line, text in enumerate(stream, 2):
            row = text.rstrip("\n").split("\t")
            if len(row) != 6:
                stop(f"{path}:{line}: {len(row)} fields")
            name, master = row[0], row[1]
            if row[2:] == ZERO:
                if master.startswith(PHYSICAL):
                    physical[0] += 1
                    continue
                values = []
            else:
                try:
                    values = [float(value) * 1e3 for value in row[2:]]
                except ValueError:
                    stop(f"{path}:{line}: unparsed value")
            if master.startswith(PHYSICAL):
                kind = "physical"
            elif name not in classes or graph.master(name) != master:
                stop(f"{path}:{line}: {name} ({master}) is not an instance of {stage}")
            else:
                kind = classes[name]
                seen.add(name)
            if kind == "macro":
                masters[master] += 1
            group = sums[group_of[kind]]
            group[0] += 1
            for index, value in enumerate(values):
                group[index + 1] += value
                total[index] += value
    missing = classes.keys() - seen
    if missing:
        stop(f"{path}: no power for {len(missing)} instances of {stage}, such as {min(missing)}")

    for (_, label, _), group in zip(GROUPS, sums):
        if abs(sum(group[1:4]) - group[4]) > 0.01:
            stop(f"{path}: {label} internal, switching and leakage add to {sum(group[1:4]):.3f} mW, "
                 f"not {group[4]:.3f} mW")
    if abs(sum(group[4] for group in sums) - total[3]) > 0.01:
        stop(f"{path}: groups add to {sum(group[4] for group in sums):.3f} mW, not {total[3]:.3f} mW")

    def cells(values, name):
        return [name, number(values[0])] + [f"{value:.3f}" for value in values[1:]] + \
            [f"{100 * values[4] / total[3]:.1f}"]

    rows = []
    for group_name in dict.fromkeys(name for name, _, _ in GROUPS):
        members = [(label, values) for (name, label, _), values in zip(GROUPS, sums) if name == group_name]
        rows.append(cells([sum(column) for column in zip(*(values for _, values in members))], group_name))
        if len(members) > 1:
            rows += [cells(values, "  " + label) for label, values in members]
    rows += [["-"], cells([sum(group[0] for group in sums)] + total, "total")]
    print("The figures, in mW, come from the sign-off's per-instance power table, whose rows match")
    print(f"the instances of {stage} one for one. Shares are of the table's total.")
    print()
    table("Table 4.1  Power by group", ["group", "instances", "internal", "switching", "leakage", "total",
                                        "share %"], rows)

    if limits:
        stated_by_cell = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
        missing = sorted(set(masters) - set(stated_by_cell))
        if missing:
            stop(f"{limits}: no power.macro_mw for {', '.join(missing)}")
        stated = sum(stated_by_cell[master] * count for master, count in masters.items())
        macros = sums[group_of["macro"]][4]
        rows = [["per-instance table", f"{macros:.3f}", f"{total[3]:.3f}"],
                ["stated macro power (power.macro_mw)", f"{stated:.3f}", f"{stated:.3f}"],
                ["-"], ["with stated macro power", f"{macros + stated:.3f}", f"{total[3] + stated:.3f}"]]
        print("The table holds no stated power of the macros at full activity (power.macro_mw of")
        print("the limits), so it is added below.")
        print()
        table("Table 4.2  Stated macro power", ["", "macros", "total"], rows)


def main():
    parser = argparse.ArgumentParser(prog="breakdown.py", description="Break a built layout down.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--stages", default=STAGES)
    parser.add_argument("--limits")
    args = parser.parse_args()

    # The parse makes millions of small objects and no reference cycles, and the cycle
    # collector would double the run time.
    gc.disable()
    stages = [stage for stage in args.stages.split(",") if stage]
    need(os.path.join(args.build, "1_synth.v"))
    for stage in stages:
        need(os.path.join(args.build, stage + ".def"))
    need(os.path.join(args.build, stages[-1] + ".v"))
    need(args.power)
    if args.limits:
        need(args.limits)

    path = os.path.join(args.build, "1_synth.v")
    ports, netlist = read_netlist(path)
    cells = {name: master for name, (master, _) in netlist.items()}
    synthesis = ("1_synth", cells, 0, classify_all(cells, path))
    synthesis_graph = ("1_synth", Graph(ports, netlist, path), dict(synthesis[3]))

    layouts = []
    for stage in stages:
        path = os.path.join(args.build, stage + ".def")
        cells, physical = read_def(path)
        layouts.append((stage, cells, physical, classify_all(cells, path)))

    path = os.path.join(args.build, stages[-1] + ".v")
    ports, netlist = read_netlist(path)
    cells = layouts[-1][1]
    if cells.keys() != netlist.keys() or any(netlist[name][0] != master for name, master in cells.items()):
        stop(f"{path} and {stages[-1]}.def hold different instances")
    final = (stages[-1], Graph(ports, netlist, path), dict(layouts[-1][3]))

    order = [kind for kind, _ in CLASSES]
    stage_tables(synthesis, layouts, order)
    class_table(final, synthesis_graph)
    hold_tables(final)
    power_tables(final, args.power, args.limits)


main()
