# ============================================================================
# ir_hotspot.py  Worst static IR drop point and its local load
# ============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

DIE = (282.96, 237.60)


def classify(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macro"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith("clkbuf_"):
        return "clock buffer"
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffer"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffer"
    if re.fullmatch(r"(rebuffer|split)\d+", name):
        return "repair buffer"
    return "other logic"


def read_power(path):
    power = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows)[:2] != ["instance", "cell"]:
            sys.exit(f"{path}: not a per-instance power table")
        for row in rows:
            power[row[0]] = (row[1], float(row[5]))
    return power


def read_voltage(path):
    nodes = []
    with open(path) as table:
        rows = csv.reader(table)
        next(rows)
        for name, _, layer, x, y, volts in rows:
            nodes.append((name.replace("\\", ""), layer, float(x), float(y), float(volts)))
    if not nodes:
        sys.exit(f"{path}: no nodes")
    return nodes


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

def write_png(path, rows):
    height, width = len(rows), len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return [int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def drop_map(path, nodes, drop, full_scale, marks, bin_um=1.08, zoom=2):
    columns, rows = math.ceil(DIE[0] / bin_um), math.ceil(DIE[1] / bin_um)
    worst = [[None] * columns for _ in range(rows)]
    for node in nodes:
        column = min(int(node[2] / bin_um), columns - 1)
        row = min(int((DIE[1] - node[3]) / bin_um), rows - 1)
        if worst[row][column] is None or drop(node) > worst[row][column]:
            worst[row][column] = drop(node)
    pixels = [[[0, 0, 0] if value is None else colour(value / full_scale) for value in line]
              for line in worst]

    # White cross on each marked point
    for x, y in marks:
        column, row = int(x / bin_um), int((DIE[1] - y) / bin_um)
        for offset in range(-4, 5):
            if 0 <= row + offset < rows:
                pixels[row + offset][min(column, columns - 1)] = [255, 255, 255]
            if 0 <= column + offset < columns:
                pixels[min(row, rows - 1)][column + offset] = [255, 255, 255]

    # Scale bar from no drop to full scale
    pixels.append([[0, 0, 0]] * columns)
    bar = [colour(column / (columns - 1)) for column in range(columns)]
    pixels.extend([bar] * 4)

    image = []
    for line in pixels:
        wide = [channel for pixel in line for channel in pixel * zoom]
        image.extend([wide] * zoom)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst static IR drop point of a sign-off ir folder")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--power", required=True, help="the same run's power/instances.tsv")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.70, help="volts")
    parser.add_argument("--at", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="another window centre, um")
    parser.add_argument("--half", type=float, default=10.8, help="half side of a window, um")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--png", help="drop map to write")
    parser.add_argument("--full-scale", type=float, default=10.5, help="drop shown in red, mV")
    args = parser.parse_args()

    power = read_power(args.power)
    nodes = read_voltage(f"{args.ir}/{args.net}.voltage.csv")
    supply = 0.0 if args.net.upper().startswith("VSS") else args.supply

    # Every node must have a power row, or its load would count as zero
    missing = {node[0] for node in nodes} - set(power)
    if missing:
        sys.exit(f"{len(missing)} instances have no power row, such as {sorted(missing)[0]}")

    def drop(node):
        return abs(supply - node[4]) * 1000

    per_instance = {}
    for node in nodes:
        if node[0] not in per_instance or drop(node) > drop(per_instance[node[0]]):
            per_instance[node[0]] = node
    ranked = sorted(per_instance.values(), key=drop, reverse=True)
    worst = ranked[0]
    print(f"worst {args.net}: {drop(worst):.3f} mV ({100 * drop(worst) / 1000 / args.supply:.3f} % of "
          f"{args.supply} V) at ({worst[2]:.3f}, {worst[3]:.3f}) on {worst[1]}")

    print(f"\n{args.top} worst instances")
    for node in ranked[:args.top]:
        cell, watts = power[node[0]]
        print(f"  {drop(node):7.3f} mV  ({node[2]:8.3f}, {node[3]:8.3f})  {classify(node[0], cell):13s} "
              f"{watts * 1e6:7.2f} uW  {cell:24s} {node[0]}")

    for x0, y0 in [(worst[2], worst[3])] + [tuple(centre) for centre in args.at]:
        inside = [node for node in per_instance.values()
                  if abs(node[2] - x0) <= args.half and abs(node[3] - y0) <= args.half]
        groups = defaultdict(lambda: [0, 0.0])
        for node in inside:
            cell, watts = power[node[0]]
            group = groups[classify(node[0], cell)]
            group[0] += 1
            group[1] += watts
        total = sum(group[1] for group in groups.values())
        print(f"\nwindow of {2 * args.half:.1f} um at ({x0:.2f}, {y0:.2f}): {total * 1e3:.3f} mW, "
              f"worst {max(map(drop, inside)):.3f} mV")
        for label, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
            if label != "physical":
                print(f"  {label:13s} {count:6d}  {watts * 1e3:7.3f} mW  {100 * watts / total:5.1f} %")
        for node in sorted(inside, key=lambda node: -power[node[0]][1])[:args.top]:
            cell, watts = power[node[0]]
            print(f"    {watts * 1e6:7.2f} uW  ({node[2]:8.3f}, {node[3]:8.3f})  {cell:24s} {node[0]}")

    if args.png:
        drop_map(args.png, nodes, drop, args.full_scale, [(worst[2], worst[3])])


if __name__ == "__main__":
    main()
