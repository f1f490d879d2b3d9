# ============================================================================
# eco_windows.py  DRC windows holding the wires of changed nets
# ============================================================================

import argparse
import glob
import hashlib
import json
import math
import os
import re
import statistics
import sys
import time

import klayout.db as db


# Wire boxes are grown by 60 nm. That covers the half width and end extension
# of every signal wire (at most 20 nm on M8 and M9) and every via of the
# technology LEF (the M9 pad reaches 50 nm). Vias generated into the DEF
# carry their own shapes, which are used instead.
MARGIN_UM = 0.06
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Shapes are copied into a window's GDS whole, so a layer's box can reach
# well past the window. Layers that stay within 14 um on an axis, and span at
# least 80% of the widest of them, give the centre on that axis.
WINDOW_UM = 14.0
SPAN_SHARE = 0.8

# A grid fits when the median centre lies within 0.5 um of its grid point, at
# least 90% of them within a quarter pitch, and when it tiles the die within
# 0.5 um. Windows at the die's edge and over macros hold few shapes, so their
# centres can be pulled a few um aside. A centre further than 40% of the pitch
# from its grid point leaves the window undecided between two places, and it
# then counts as judging neither (marked ? in the table).
FIT_UM = 0.5
CENTRE_SHARE = 0.4

# Pitches searched, and the least coherence of centres on a grid
PITCH_UM = (2.0, 50.0)
COHERENCE = 0.5


def fail(message):
    print(f"FAIL eco_windows: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF wires
# ----------------------------------------------------------------------------

def via_size(tokens):
    if "RECT" not in tokens or "VIARULE" in tokens:
        return None
    numbers = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            numbers += [abs(int(tokens[index + offset])) for offset in (3, 4, 7, 8)]
    return max(numbers[0::2]), max(numbers[1::2])


def segment_boxes(words, margin, vias):
    position = 1
    while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
        position += 1 if words[position] == "TAPER" else 2

    boxes = []
    last = None
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            grow = max(margin, int(values[2])) if len(values) == 3 else margin
            if last is not None:
                boxes.append((min(last[0], x) - grow, min(last[1], y) - grow,
                              max(last[0], x) + grow, max(last[1], y) + grow))
            last = (x, y)
            position = close + 1
        elif word == "MASK":
            position += 2
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
            boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            position += 7
        elif word == "VIRTUAL":
            values = words[position + 2:position + 4]
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]))
            position += 5
        elif word in vias or re.fullmatch(r"VIA\d+\w*", word):
            if word in vias and vias[word] is None:
                raise ValueError(f"via {word} has no shapes in the DEF")
            half_x, half_y = vias.get(word) or (margin, margin)
            if position + 1 < len(words) and words[position + 1] in ORIENTS:
                if words[position + 1] in ("E", "W", "FE", "FW"):
                    half_x, half_y = half_y, half_x
                position += 1
            boxes.append((last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y))
            position += 1
        else:
            raise ValueError(f"unexpected '{word}'")
    return boxes


def wire_boxes(tokens, margin, vias):
    segments = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ROUTING:
            segments.append([])
            index += 2
        elif tokens[index] == "+" or tokens[index] == ";":
            if tokens[index + 1:index + 2] == ["SUBNET"]:
                raise ValueError("SUBNET routing is not read")
            segments.append(None)
            index += 1
        elif tokens[index] == "NEW" and segments and segments[-1] is not None:
            segments.append([])
            index += 1
        else:
            if segments and segments[-1] is not None:
                segments[-1].append(tokens[index])
            index += 1
    boxes = []
    for words in segments:
        if words:
            boxes += segment_boxes(words, margin, vias)
    return boxes


def read_def(path, wanted):
    keys = {name.replace("\\", ""): name for name in wanted}
    nets = {}
    vias = {}
    units = die = section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] in (["VIAS"], ["NETS"]):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if section == "VIAS":
                vias[tokens[1]] = via_size(tokens)
                continue
            name = tokens[1].replace("\\", "")
            if name in keys:
                try:
                    nets[name] = wire_boxes(tokens, round(MARGIN_UM * units), vias)
                except (ValueError, IndexError, TypeError) as error:
                    fail(f"{path}: net {tokens[1]} unparsed ({error})")

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    missing = sorted(keys[name] for name in keys if name not in nets)
    if missing:
        fail(f"{path}: {len(missing)} nets not in the DEF: {' '.join(missing[:5])}")
    bare = sorted(keys[name] for name in nets if not nets[name])
    if bare:
        fail(f"{path}: {len(bare)} nets without routed wires: {' '.join(bare[:5])}")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    nets = {keys[name]: [tuple(value * scale for value in box) for box in boxes]
            for name, boxes in nets.items()}
    return die, nets


# ----------------------------------------------------------------------------
# Judged windows
# ----------------------------------------------------------------------------

def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if not box.empty():
            boxes.append(box)
    centre = []
    for axis in (0, 1):
        spans = [(box.width(), box.center().x) if axis == 0 else (box.height(), box.center().y)
                 for box in boxes]
        spans = [span for span in spans if span[0] <= WINDOW_UM]
        if not spans:
            fail(f"{path}: no layer lies within a window")
        widest = max(span[0] for span in spans)
        centre.append(statistics.median(middle for span, middle in spans if span >= SPAN_SHARE * widest))
    return tuple(centre)


def judged_windows(run, def_path):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{run}: no report.json")
    report = json.load(open(report_path))
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{run}: no note of the windows judged")
    judged, total = int(counts[0].group(1)), int(counts[0].group(2))

    # Same layout
    for key, digest in report.get("inputs", {}).items():
        if os.path.basename(key) == os.path.basename(def_path):
            if hashlib.sha256(open(def_path, "rb").read()).hexdigest() != digest:
                fail(f"{run}: judged another {key}")

    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if len(paths) != judged:
        fail(f"{run}: {len(paths)} window GDS files, {judged} noted")
    figures = report.get("figures", {})
    size = (figures.get("die_width_um"), figures.get("die_height_um"))
    return [(window_centre(path), os.path.basename(path)[:-4]) for path in paths], total, size


# ----------------------------------------------------------------------------
# Window grid
# ----------------------------------------------------------------------------

def coherence(values, pitch):
    real = sum(math.cos(2 * math.pi * value / pitch) for value in values)
    imaginary = sum(math.sin(2 * math.pi * value / pitch) for value in values)
    return math.hypot(real, imaginary) / len(values), math.atan2(imaginary, real)


def fit_axis(values, low, high, name):
    # Pitch and phase by periodogram
    candidates = [PITCH_UM[0] + 0.02 * step for step in range(int((PITCH_UM[1] - PITCH_UM[0]) / 0.02))]
    scores = [coherence(values, pitch)[0] for pitch in candidates]
    best = max(scores)
    if best < COHERENCE:
        fail(f"{name} centres show no pitch (coherence {best:.2f})")

    # A grid's fractions score as well as the grid, so the widest pitch that
    # scores near the best is taken.
    coarse = max(pitch for pitch, score in zip(candidates, scores) if score >= 0.9 * best)
    fine = [coarse - 0.04 + 0.0005 * step for step in range(161)]
    pitch = max(fine, key=lambda pitch: coherence(values, pitch)[0])
    score, phase = coherence(values, pitch)
    first = phase / (2 * math.pi) * pitch

    # Least squares over the centres near the grid
    steps = [(round((value - first) / pitch), value) for value in values]
    near = [(step, value) for step, value in steps if abs(value - first - step * pitch) < 0.25 * pitch]
    mean_step = statistics.fmean(step for step, _ in near)
    mean_value = statistics.fmean(value for _, value in near)
    pitch = (sum((step - mean_step) * (value - mean_value) for step, value in near)
             / sum((step - mean_step) ** 2 for step, _ in near))
    first = mean_value - mean_step * pitch
    typical = statistics.median(abs(value - first - step * pitch) for step, value in near)
    if typical > FIT_UM or len(near) < 0.9 * len(values):
        fail(f"{name} centres miss a grid of pitch {pitch:.3f} um: median miss {typical:.3f} um, "
             f"{len(values) - len(near)} of {len(values)} off the grid")

    # Grid edges against the die
    origin = first - pitch / 2
    origin -= round((origin - low) / pitch) * pitch
    count = round((high - origin) / pitch)
    if abs(origin - low) > FIT_UM or abs(origin + count * pitch - high) > FIT_UM:
        fail(f"{name} grid of pitch {pitch:.3f} um from {origin:.3f} um does not tile the die "
             f"from {low:.3f} to {high:.3f} um")
    print(f"eco_windows: {name}s fit pitch {pitch:.4f} um from {origin:.3f} um, median miss {typical:.3f} um, "
          f"{len(values) - len(near)} of {len(values)} centres off by over a quarter pitch")

    # The fit confirms a tiling, and the exact tiling is used.
    return (high - low) / count, low, count


def cell_of(value, pitch, origin, count):
    index = int((value - origin) // pitch)
    return min(max(index, 0), count - 1)


def cells_of_box(low, high, pitch, origin, count):
    first = cell_of(low, pitch, origin, count)
    last = cell_of(high, pitch, origin, count)
    if last > first and high <= origin + last * pitch:
        last -= 1
    return range(first, last + 1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="DRC windows holding the wires of changed nets")
parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--report-open", action="store_true",
                    help="list windows judged by no run as open instead of failing")
parser.add_argument("runs", nargs="+", help="sign-off run folders")
arguments = parser.parse_args()
began = time.time()

# Changed wires
if not os.path.isfile(arguments.nets):
    fail(f"no nets file {arguments.nets}")
names = sorted({line.strip() for line in open(arguments.nets) if line.strip()})
if not names:
    fail(f"{arguments.nets}: no nets")
die, nets = read_def(arguments.def_path, names)
print(f"eco_windows: {len(nets)} nets, {sum(len(boxes) for boxes in nets.values())} wire and via boxes")

# Judged windows of each run
centres = {}
totals = set()
for run in arguments.runs:
    centres[run], total, size = judged_windows(run, arguments.def_path)
    totals.add(total)
    if None not in size and (abs(size[0] - (die[2] - die[0])) > 0.01 or abs(size[1] - (die[3] - die[1])) > 0.01):
        fail(f"{run}: die {size[0]} x {size[1]} um, DEF die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
if len(totals) != 1:
    fail(f"runs disagree on the die's windows {sorted(totals)}")
total = totals.pop()

# Grid from the centres of every run
every = [centre for run in arguments.runs for centre, _ in centres[run]]
pitch_x, origin_x, columns = fit_axis([x for x, _ in every], die[0], die[2], "column")
pitch_y, origin_y, rows = fit_axis([y for _, y in every], die[1], die[3], "row")
if columns * rows != total:
    fail(f"grid of {columns} x {rows} windows, the runs note {total}")
print(f"eco_windows: grid {columns} x {rows} windows of {pitch_x:.4f} x {pitch_y:.4f} um "
      f"from ({origin_x:.3f}, {origin_y:.3f}) um")

# Grid place of each judged window
judged_by = {}
maybe_by = {}
undecided = 0
for run in arguments.runs:
    label = os.path.normpath(run)
    decided = set()
    doubtful = []
    for (x, y), window in centres[run]:
        places = []
        for value, pitch, origin, count in ((x, pitch_x, origin_x, columns), (y, pitch_y, origin_y, rows)):
            index = cell_of(value, pitch, origin, count)
            offset = value - (origin + (index + 0.5) * pitch)
            other = index + (1 if offset > 0 else -1)
            places.append([index, other] if abs(offset) > CENTRE_SHARE * pitch and 0 <= other < count else [index])
        places = [(column, row) for column in places[0] for row in places[1]]
        if len(places) == 1:
            if places[0] in decided:
                fail(f"{run}: two windows fall on column {places[0][0]} row {places[0][1]}")
            decided.add(places[0])
            judged_by.setdefault(places[0], []).append(f"{label}/{window}")
        else:
            doubtful.append((window, x, y, places))
    for window, x, y, places in doubtful:
        if all(place in decided for place in places):
            fail(f"{run}: {window} at ({x:.3f}, {y:.3f}) um fits no free grid place")
        print(f"eco_windows: {label}/{window} at ({x:.3f}, {y:.3f}) um lies between grid places "
              + " and ".join(f"{row * columns + column}" for column, row in places))
        for place in places:
            maybe_by.setdefault(place, []).append(f"{label}/{window}")
    undecided += len(doubtful)

# Windows holding changed wires
holding = {}
for name, boxes in nets.items():
    for x1, y1, x2, y2 in boxes:
        for column in cells_of_box(x1, x2, pitch_x, origin_x, columns):
            for row in cells_of_box(y1, y2, pitch_y, origin_y, rows):
                holding.setdefault((column, row), set()).add(name)

# Table
print()
print(f"{'index':>6}  {'column':>6}  {'row':>3}  {'box (um)':<34}  {'nets':>4}  judged by")
for column, row in sorted(holding, key=lambda place: (place[1], place[0])):
    box = (f"({origin_x + column * pitch_x:7.3f}, {origin_y + row * pitch_y:7.3f}) "
           f"({origin_x + (column + 1) * pitch_x:7.3f}, {origin_y + (row + 1) * pitch_y:7.3f})")
    runs = ", ".join(judged_by.get((column, row), []) + [f"{window}?" for window in maybe_by.get((column, row), [])])
    print(f"{row * columns + column:>6}  {column:>6}  {row:>3}  {box:<34}  {len(holding[(column, row)]):>4}  {runs or '-'}")
print()

open_windows = sorted((place for place in holding if place not in judged_by), key=lambda place: (place[1], place[0]))
print(f"FIGURE eco_windows_changed {len(holding)}")
print(f"FIGURE eco_windows_judged {len(holding) - len(open_windows)}")
print(f"FIGURE eco_windows_open {len(open_windows)}")
print(f"FIGURE eco_windows_undecided {undecided}")
print(f"eco_windows: {time.time() - began:.1f} s")
if open_windows:
    listed = " ".join(str(row * columns + column) for column, row in open_windows)
    if arguments.report_open:
        print(f"OPEN eco_windows: windows {listed} hold changed wires and were judged by no run")
        sys.exit(0)
    fail(f"windows {listed} hold changed wires and were judged by no run")
print("PASS eco_windows: every window holding changed wires was judged")
