#!/usr/bin/env python3
# Router marker map

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np

# Router report names against the names of the router's summary table
LOG_NAMES = {
    "Lef58CutSpacingTable": "CutSpcTbl",
    "Lef58SpacingEndOfLine": "EOL",
    "Lef58EolKeepOut": "eolKeepOut",
    "Cut Short": "Short",
}

# The router's pass 0 runs workers on tiles of 7 gcells in four interleaved groups, and every report category lists
# its markers group by group and column by column from the west. A category cut off at the report's limit is therefore
# a biased sample, so its markers are weighted by the share of the die that its listed groups cover.
WORKER_TILE = 7
GROUPS = 4

UNIT_PREFIXES = (
    ("detect.decision", "decision"),
    ("detect.output_stage", "output stage"),
    ("detect.", "detect control"),
    ("factor.", "factor"),
    ("input_stage.", "input stage"),
    ("cancel_ram.", "coefficient RAMs"),
    ("filter_ram.", "coefficient RAMs"),
    ("counters.", "counters"),
    ("registers.", "registers"),
    ("beam.", "beam stages"),
)
UNIT_ORDER = ("lane 0", "lane 1", "lane 2", "lane 3", "decision", "output stage", "detect control", "factor",
              "input stage", "coefficient RAMs", "counters", "registers", "beam stages", "clock tree", "scan enable",
              "unassigned")


def fail(message):
    sys.exit(f"marker_map: FAIL {message}")


def say(message):
    print(f"marker_map: {message}", flush=True)


def unit_of_name(name):
    name = name.replace("\\", "")
    lane = re.match(r"detect\.lanes\[(\d+)\]", name)
    if lane:
        return f"lane {lane[1]}"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing router report {path}")
    bbox = re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
    kinds, layers, boxes, sources = [], [], [], []
    kind, names = None, []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("violation type: "):
                if kind is not None:
                    fail(f"{path}:{number}: marker without a bbox line")
                kind = line[len("violation type: "):].strip()
            elif line.startswith("\tsrcs:"):
                if kind is None:
                    fail(f"{path}:{number}: srcs line outside a marker")
                names = [field[4:].replace("\\", "") for field in line.split()[1:] if field.startswith("net:")]
            elif match := bbox.match(line):
                if kind is None:
                    fail(f"{path}:{number}: bbox line outside a marker")
                kinds.append(kind)
                layers.append(match[5])
                boxes.append([float(match[index]) for index in range(1, 5)])
                sources.append(names)
                kind, names = None, []
            elif line.strip():
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if kind is not None:
        fail(f"{path}: last marker has no bbox line")
    if not kinds:
        fail(f"{path} lists no markers")
    return np.array(kinds), np.array(layers), np.array(boxes).reshape(-1, 4), sources


def read_log(path):
    if not os.path.isfile(path):
        fail(f"missing router log {path}")
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Viol/Layer")]
    totals = [int(match[1]) for line in lines if (match := re.search(r"Number of violations = (\d+)", line))]
    if not starts or not totals:
        fail(f"{path} has no violation table from the router")
    layers = lines[starts[-1]].split()[1:]
    table = Counter()
    for line in lines[starts[-1] + 1:]:
        fields = line.split()
        if len(fields) <= len(layers) or not all(field.isdigit() for field in fields[-len(layers):]):
            break
        name = " ".join(fields[:-len(layers)])
        for layer, count in zip(layers, fields[-len(layers):]):
            table[(name, layer)] += int(count)
    if sum(table.values()) != totals[-1]:
        fail(f"{path}: violation table adds up to {sum(table.values())}, the router printed {totals[-1]}")
    wire = [float(match[1]) for line in lines if (match := re.match(r"Total wire length = ([\d.]+) um", line))]
    return table, totals[-1], wire[-1] if wire else None


def read_table(path):
    die, gcell = None, None
    names, masters, kinds, boxes, pins = [], [], [], [], []
    nets, straps, wires = [], [], []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "inst":
                names.append(fields[2])
                masters.append(fields[3])
                kinds.append(fields[4])
                boxes.append([int(value) for value in fields[5:9]])
                pins.append(int(fields[9]))
            elif fields[0] == "net":
                nets.append((fields[1].replace("\\", ""), fields[2], fields[3], fields[5:], int(fields[4]) * 0.001))
            elif fields[0] == "wire":
                wires.append((fields[1].replace("\\", ""), fields[2], [int(value) for value in fields[3:7]]))
            elif fields[0] == "strap":
                straps.append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
            elif fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
                units = int(fields[5])
            elif fields[0] == "gcell":
                gcell = [int(value) for value in fields[1:5]]
    if die is None or not names or not nets:
        fail(f"{path} lacks the die, instances or nets")
    scale = 1.0 / units
    return {
        "die": np.array(die) * scale, "gcell": np.array(gcell) * scale if gcell else None,
        "names": names, "masters": masters, "kinds": np.array(kinds), "boxes": np.array(boxes) * scale,
        "pins": np.array(pins), "nets": nets,
        "straps": [(layer, net, np.array(box) * scale) for layer, net, box in straps],
        "wires": [(net, layer, np.array(box) * scale) for net, layer, box in wires],
    }


def layout_table(database, work_dir, clock=False):
    table = os.path.join(work_dir, os.path.basename(os.path.dirname(os.path.abspath(database))) +
                         ("_clock" if clock else "") + ".table")
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    if os.path.isfile(table) and os.path.getmtime(table) > os.path.getmtime(database):
        say(f"reading {table}")
        return table
    say(f"dumping {database} to {table}")
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_table.py")
    environment = dict(os.environ, LAYOUT_DB=database, LAYOUT_TABLE=table, LAYOUT_CLOCK="1" if clock else "0")
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-threads", "2", helper], env=environment)
    if result.returncode != 0 or not os.path.isfile(table):
        fail(f"openroad could not dump {database}")
    return table


# Assign every placed cell to a unit
def assign_units(layout):
    names, kinds = layout["names"], layout["kinds"]
    count = len(names)
    units = [None] * count
    fixed = np.zeros(count, bool)
    for index, name in enumerate(names):
        if kinds[index] == "clock":
            units[index] = "clock tree"
            fixed[index] = True
        elif name.startswith("scan_en"):
            units[index] = "scan enable"
            fixed[index] = True
        elif kinds[index] in ("flop", "gate", "macro"):
            units[index] = unit_of_name(name)
        elif kinds[index] == "tap":
            fixed[index] = True
    seeds = sum(1 for index in range(count) if units[index] and not fixed[index])

    # Spread the unit names of flops, clock gates and SRAMs over the netlist, one net at a time, each free cell taking
    # the most common unit among its neighbours of the previous round
    groups = []
    for name, sig_type, driver, loads, length in layout["nets"]:
        if sig_type == "CLOCK" or name.startswith("scan_en"):
            continue
        members = [int(load.split(":")[0]) for load in loads]
        if driver.isdigit():
            members.append(int(driver))
        if 1 < len(members) <= 32:
            groups.append(members)
    rounds = 0
    while True:
        votes = defaultdict(Counter)
        for members in groups:
            labels = [units[member] for member in members if units[member] and not fixed[member]]
            if not labels:
                continue
            for member in members:
                if units[member] is None and not fixed[member]:
                    votes[member].update(labels)
        if not votes:
            break
        for member, ballot in votes.items():
            units[member] = ballot.most_common(1)[0][0]
        rounds += 1
    for index in range(count):
        if units[index] is None and kinds[index] != "tap":
            units[index] = "unassigned"
    say(f"units: {seeds} named flops, clock gates and SRAMs seeded {sum(1 for unit in units if unit) - seeds} "
        f"further cells in {rounds} rounds over the nets")
    return np.array([unit or "" for unit in units])


def hold_on_scan(layout):
    kinds = layout["kinds"]
    outputs = {}
    for name, sig_type, driver, loads, length in layout["nets"]:
        if driver.isdigit():
            outputs[int(driver)] = [(int(load.split(":")[0]), load.split(":")[1]) for load in loads]
    scan = np.zeros(len(kinds), bool)
    direct = sum(1 for index in np.flatnonzero(kinds == "hold") if any(pin == "SI" for load, pin in outputs.get(index, [])))
    for index in np.flatnonzero(kinds == "hold"):
        pending, seen = [index], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in outputs.get(current, []):
                if pin == "SI":
                    scan[index] = True
                elif kinds[load] == "hold":
                    pending.append(load)
    return scan, direct


# Split a category's listing into the router's worker groups
def worker_groups(centres, tile, origin):
    column = np.floor((centres[:, 0] - origin[0]) / tile).astype(int)
    row = np.floor((centres[:, 1] - origin[1]) / tile).astype(int)
    parity = (column % 2) * 2 + row % 2
    starts = [0]
    for group in range(1, GROUPS):
        found = None
        for index in np.flatnonzero(parity[starts[-1]:] == group) + starts[-1]:
            if np.count_nonzero(parity[index:index + 50] == group) >= 10:
                found = index
                break
        if found is None:
            break
        starts.append(found)
    labels = np.zeros(len(centres), int)
    for group, start in enumerate(starts):
        labels[start:] = group
    recognised = all(np.count_nonzero(labels == group) > 0 and np.mean(parity[labels == group] <= group) > 0.97
                     for group in range(len(starts)))
    return labels, len(starts), recognised


def marker_weights(kinds, centres, log_table, report_counts, tile, origin):
    weights = np.ones(len(kinds))
    notes = {}
    shares = np.zeros(GROUPS)
    complete = [kind for kind, state in report_counts.items() if state == "complete"]
    for kind in complete:
        select = kinds == kind
        if select.sum() < 500:
            continue
        labels, found, recognised = worker_groups(centres[select], tile, origin)
        if found == GROUPS and recognised:
            shares += np.bincount(labels, minlength=GROUPS)
    if shares.sum() == 0:
        fail("no complete marker category shows the router's worker groups, so cut-off categories cannot be weighted")
    shares /= shares.sum()
    say("worker group shares from complete categories: " + ", ".join(f"{share:.3f}" for share in shares))
    for kind, state in report_counts.items():
        if state == "complete":
            notes[kind] = "complete"
            continue
        select = np.flatnonzero(kinds == kind)
        total = sum(count for (name, layer), count in log_table.items() if name == LOG_NAMES.get(kind, kind))
        labels, found, recognised = worker_groups(centres[select], tile, origin)
        if not recognised or found < 2:
            weights[select] = total / len(select)
            notes[kind] = f"cut off, order not recognised, scaled by {total / len(select):.2f}"
            continue
        partial = found - 1
        in_partial = labels == partial
        reach = np.percentile(centres[select][in_partial, 0], 99)
        covered = shares[:partial].sum() + shares[partial] * (centres[select, 0] < reach)
        raw = (1.0 / covered).sum()
        weights[select] = total / raw / covered
        notes[kind] = (f"cut off in worker group {partial} at x = {reach:.0f} um, sampling weights "
                       f"{1 / covered.max():.2f} to {1 / covered.min():.2f} sum to {raw:.0f} against the router's "
                       f"{total}, scaled to match")
    return weights, notes


# Find the cell under each marker, or the nearest one within reach
def cells_under(points, boxes, usable, reach=3.0):
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    bucket = 2.0
    index = defaultdict(list)
    for cell in np.flatnonzero(usable):
        index[(int(centres[cell, 0] // bucket), int(centres[cell, 1] // bucket))].append(cell)
    index = {key: np.array(value) for key, value in index.items()}
    found = np.full(len(points), -1)
    for number, (x, y) in enumerate(points):
        column, row = int(x // bucket), int(y // bucket)
        candidates = [index[key] for key in ((column + dx, row + dy) for dx in (-2, -1, 0, 1, 2)
                                             for dy in (-2, -1, 0, 1, 2)) if key in index]
        if not candidates:
            continue
        candidates = np.concatenate(candidates)
        box = boxes[candidates]
        inside = (box[:, 0] <= x) & (x <= box[:, 2]) & (box[:, 1] <= y) & (y <= box[:, 3])
        if inside.any():
            found[number] = candidates[np.flatnonzero(inside)[0]]
            continue
        gap_x = np.maximum(np.maximum(box[:, 0] - x, x - box[:, 2]), 0)
        gap_y = np.maximum(np.maximum(box[:, 1] - y, y - box[:, 3]), 0)
        distance = np.hypot(gap_x, gap_y)
        if distance.min() <= reach:
            found[number] = candidates[np.argmin(distance)]
    return found


def area_grid(boxes, die, step, values=None):
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    grid = np.zeros((rows, columns))
    if values is None:
        values = np.ones(len(boxes))
    for box, value in zip(boxes, values):
        x0, y0, x1, y1 = box
        for column in range(int(x0 // step), min(int(np.ceil(x1 / step)), columns)):
            overlap_x = min(x1, (column + 1) * step) - max(x0, column * step)
            if overlap_x <= 0:
                continue
            for row in range(int(y0 // step), min(int(np.ceil(y1 / step)), rows)):
                overlap_y = min(y1, (row + 1) * step) - max(y0, row * step)
                if overlap_y > 0:
                    grid[row, column] += value * overlap_x * overlap_y / ((x1 - x0) * (y1 - y0))
    return grid


def point_grid(points, die, step, weights=None):
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    grid = np.zeros((rows, columns))
    column = np.clip((points[:, 0] // step).astype(int), 0, columns - 1)
    row = np.clip((points[:, 1] // step).astype(int), 0, rows - 1)
    np.add.at(grid, (row, column), 1.0 if weights is None else weights)
    return grid


def ranks(values):
    order = np.argsort(values, kind="stable")
    result = np.empty(len(values))
    result[order] = np.arange(len(values))
    return result


def correlations(target, factors):
    lines = []
    for name, values in factors.items():
        pearson = np.corrcoef(target, values)[0, 1]
        spearman = np.corrcoef(ranks(target), ranks(values))[0, 1]
        lines.append((name, pearson, spearman))
    matrix = np.column_stack([(values - values.mean()) / values.std() for values in factors.values()])
    scaled = (target - target.mean()) / target.std()
    coefficients, *_ = np.linalg.lstsq(np.column_stack([matrix, np.ones(len(target))]), scaled, rcond=None)
    fitted = np.column_stack([matrix, np.ones(len(target))]) @ coefficients
    explained = 1 - np.sum((scaled - fitted) ** 2) / np.sum(scaled ** 2)
    return [(name, pearson, spearman, beta) for (name, pearson, spearman), beta in zip(lines, coefficients)], explained


def unit_owner(layout, units, unit_list, raster=2.0):
    boxes = layout["boxes"]
    usable = ~np.isin(layout["kinds"], ["macro", "tap"])
    cell_area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    grids = []
    for unit in unit_list:
        select = (units == unit) & usable
        grids.append(point_grid((boxes[select, :2] + boxes[select, 2:]) / 2, layout["die"], raster, cell_area[select]))
    grids = np.stack(grids)
    return np.argmax(grids, axis=0), grids.sum(axis=0) > 0


# Outline each unit where it holds the most cell area in 2 um squares, closed over small gaps, and find a spot
# inside its largest part for a label
def unit_outlines(layout, units, unit_list, dbu, raster=2.0):
    import klayout.db as kdb

    die = layout["die"]
    owner, occupied = unit_owner(layout, units, unit_list, raster)
    outlines = {}
    for number, unit in enumerate(unit_list):
        region = kdb.Region()
        for row, column in zip(*np.nonzero(occupied & (owner == number))):
            region.insert(kdb.Box(int(column * raster / dbu), int(row * raster / dbu),
                                  int(min((column + 1) * raster, die[2]) / dbu),
                                  int(min((row + 1) * raster, die[3]) / dbu)))
        closing = int(1.5 / dbu)
        region = region.merged().sized(closing).sized(-closing).with_area(int(30 / dbu / dbu), None, False)
        if region.is_empty():
            continue
        largest = max(region.each(), key=lambda polygon: polygon.area())
        centre = largest.bbox().center()
        if not largest.inside(centre):
            core = kdb.Region(largest).sized(-int(3 / dbu))
            centre = (core if not core.is_empty() else kdb.Region(largest)).bbox().center()
            if not largest.inside(centre):
                centre = next(largest.each_point_hull())
        outlines[unit] = (region, (centre.x * dbu, centre.y * dbu))
    return outlines


# Name the generator in the picture's own text chunk
def tag_png(path, text):
    import struct
    import zlib

    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    body = b"Software\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    open(path, "wb").write(data[:end] + chunk + data[end:])


def render(path, layout, step, density, units, unit_names, title, legend_unit):
    import klayout.db as kdb
    import klayout.lay as klay

    die = layout["die"]
    dbu = 0.001
    grid = kdb.Layout()
    grid.dbu = dbu
    top = grid.create_cell("marker_map")
    text = kdb.TextGenerator.default_generator()

    def box(values):
        return kdb.Box(*[int(round(value / dbu)) for value in values])

    def label(layer, string, x, y, size, backing=None):
        region = text.text(string, dbu, size).moved(int(x / dbu), int(y / dbu))
        top.shapes(layer).insert(region)
        if backing is not None:
            top.shapes(backing).insert(region.bbox().enlarged(int(0.6 / dbu)))

    # Colour the bins on a log scale, from dark blue to yellow
    palette = [0x1d1f4f, 0x27367f, 0x2f5aa8, 0x2f8aa8, 0x3aa68a, 0x78c25a, 0xc8d13a, 0xf7c42a, 0xf7852a, 0xe8402a]
    positive = density[density > 0]
    top_value = np.percentile(positive, 99.5) if len(positive) else 1.0
    bottom_value = max(top_value / 200, np.percentile(positive, 5) if len(positive) else 0.01)
    levels = np.geomspace(bottom_value, top_value, len(palette))
    heat_layers = [grid.layer(100 + number, 0) for number in range(len(palette))]
    rows, columns = density.shape
    for row in range(rows):
        for column in range(columns):
            value = density[row, column]
            if value <= 0:
                continue
            level = min(int(np.searchsorted(levels, value, side="right")) - 1, len(palette) - 1)
            top.shapes(heat_layers[max(level, 0)]).insert(
                box([column * step, row * step, min((column + 1) * step, die[2]), min((row + 1) * step, die[3])]))

    # Draw cells faint, macros outlined, the die and the labels
    cell_layer = grid.layer(1, 0)
    macro_layer = grid.layer(2, 0)
    die_layer = grid.layer(3, 0)
    text_layer = grid.layer(4, 0)
    backing_layer = grid.layer(5, 0)
    for cell_box, kind in zip(layout["boxes"], layout["kinds"]):
        if kind == "macro":
            top.shapes(macro_layer).insert(box(cell_box))
        elif kind != "tap":
            top.shapes(cell_layer).insert(box(cell_box))
    top.shapes(die_layer).insert(box(die))
    regions = [unit for unit in unit_names if unit not in ("clock tree", "scan enable", "unassigned")]
    for unit, (region, (x, y)) in unit_outlines(layout, units, regions, dbu).items():
        label(text_layer, unit, x - 1.6 * len(unit) / 2, y - 1.5, 3.2, backing_layer)
    label(text_layer, title, die[0], die[3] + 4, 4.0)
    for number, value in enumerate(levels):
        x = die[0] + number * 22
        top.shapes(heat_layers[number]).insert(box([x, die[1] - 9, x + 6, die[1] - 4]))
        label(text_layer, f"{value:.2g}", x + 7, die[1] - 8.5, 3.2)
    label(text_layer, legend_unit, die[0], die[1] - 15, 3.2)
    label(text_layer, "SRAMs outlined in white, placed cells stippled", die[0] + 120, die[1] - 15, 3.2)

    view = klay.LayoutView()
    view.show_layout(grid, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("cell-box-visible", "false")
    # Stack the layers from the bottom up: bins, cells in a sparse stipple, die, SRAM outlines, labels
    styles = [(100 + number, colour, 0, 0) for number, colour in enumerate(palette)]
    styles += [(1, 0x000000, 3, 0), (3, 0x909090, 1, 1), (2, 0xffffff, 1, 2), (5, 0x000000, 0, 0),
               (4, 0xffffff, 0, 0)]
    view.clear_layers()
    for layer, colour, pattern, width in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 4, die[1] - 18, die[2] + 4, die[3] + 10))
    view.save_image(path, 1400, int(1400 * (die[3] - die[1] + 28) / (die[2] - die[0] + 8)))


def main():
    parser = argparse.ArgumentParser(description="Map the detailed router's markers over the placement")
    parser.add_argument("--report", default="build/flow/reports/route_drc.rpt")
    parser.add_argument("--log", default="build/flow/logs/route.log")
    parser.add_argument("--odb", default="build/flow/route/nith_sic.odb")
    parser.add_argument("--work", default="build/maps")
    parser.add_argument("--image", default="runs/images/run_14_markers.png")
    parser.add_argument("--run", default="run 14")
    parser.add_argument("--stage", default="after pass 0", help="where in the route the report was written, for the title")
    parser.add_argument("--bin", type=float, default=0.0, help="bin size in um, two router worker tiles when 0")
    parser.add_argument("--rule-nets", default="", help="file of net names, one a line (scripts/rule_nets.tcl), "
                        "counted as the class 'clock, tree rule' (the nets that carried the tree builder's rule)")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read the markers and check them against the router's own table
    kinds, marker_layers, marker_boxes, marker_sources = read_report(arguments.report)
    log_table, log_total, wire_length = read_log(arguments.log)
    say(f"read {len(kinds)} markers from {arguments.report}, the router counted {log_total}")
    listed = Counter()
    for kind, layer in zip(kinds, marker_layers):
        listed[(LOG_NAMES.get(kind, kind), layer)] += 1
    for key, count in listed.items():
        if count > log_table.get(key, 0):
            fail(f"report lists {count} {key[0]} markers on {key[1]}, the router's table {log_table.get(key, 0)}")
    report_counts = {}
    for kind in sorted(set(kinds)):
        keys = [key for key in log_table if key[0] == LOG_NAMES.get(kind, kind)]
        kind_layers = set(marker_layers[kinds == kind])
        if kind == "Cut Short" or kind == "Short":
            keys = [key for key in keys if (key[1].startswith("V")) == (kind == "Cut Short")]
        exact = all(listed.get(key, 0) == log_table[key] for key in keys) and all(
            (LOG_NAMES.get(kind, kind), layer) in log_table for layer in kind_layers)
        report_counts[kind] = "complete" if exact else "cut off"
    layers_order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
    print("\nMarkers by type and layer, listed in the report / counted by the router")
    print(f"{'type':22s}" + "".join(f"{layer:>12s}" for layer in layers_order) + f"{'total':>14s}  state")
    for kind in sorted(report_counts):
        name = LOG_NAMES.get(kind, kind)
        cells = []
        for layer in layers_order:
            if kind in ("Short", "Cut Short") and layer.startswith("V") != (kind == "Cut Short"):
                cells.append(f"{'':>12s}")
                continue
            cells.append(f"{listed.get((name, layer), 0):>6d}/{log_table.get((name, layer), 0):<5d}")
        total_listed = int(np.sum(kinds == kind))
        total_log = sum(log_table.get((name, layer), 0) for layer in layers_order
                        if not (kind in ("Short", "Cut Short") and layer.startswith("V") != (kind == "Cut Short")))
        print(f"{kind:22s}" + "".join(cells) + f"{total_listed:>7d}/{total_log:<6d}  {report_counts[kind]}")
    print(f"{'all':22s}" + "".join(f"{sum(c for (n, l), c in listed.items() if l == layer):>6d}/"
                                   f"{sum(c for (n, l), c in log_table.items() if l == layer):<5d}"
                                   for layer in layers_order) + f"{len(kinds):>7d}/{log_total:<6d}")
    if wire_length:
        print(f"wire length {wire_length:.0f} um, {log_total / wire_length * 1000:.1f} markers per mm of wire")

    # Read the placement
    layout = read_table(layout_table(arguments.odb, arguments.work))
    die = layout["die"]
    if layout["gcell"] is None:
        fail("layout table has no gcell grid")
    tile = WORKER_TILE * layout["gcell"][2]
    step = arguments.bin or 2 * tile
    centres = (marker_boxes[:, :2] + marker_boxes[:, 2:]) / 2
    weights, notes = marker_weights(kinds, centres, log_table, report_counts, tile, layout["gcell"][:2])
    print("\nWeights of cut-off categories")
    for kind, note in notes.items():
        print(f"  {kind:22s} {note}")
    say(f"estimated total {weights.sum():.0f} markers against the router's {log_total}")
    complete = np.isin(kinds, [kind for kind, state in report_counts.items() if state == "complete"])

    # Assign units
    units = assign_units(layout)
    kinds_cell = layout["kinds"]
    boxes = layout["boxes"]
    scan_hold, direct = hold_on_scan(layout)
    say(f"{int((kinds_cell == 'hold').sum())} hold buffers, {direct} of them driving a scan input and "
        f"{int(scan_hold.sum())} ahead of one through a chain of hold buffers")

    # Assign markers to the cell under them, or the nearest within 3 um, and to macros they lie over
    macro_boxes = boxes[kinds_cell == "macro"]
    over_macro = np.zeros(len(centres), bool)
    for macro in macro_boxes:
        over_macro |= ((macro[0] <= centres[:, 0]) & (centres[:, 0] <= macro[2]) &
                       (macro[1] <= centres[:, 1]) & (centres[:, 1] <= macro[3]))
    usable = ~np.isin(kinds_cell, ["macro", "tap"])
    cell = cells_under(centres, boxes, usable)
    cell[over_macro] = -1
    marker_units = np.where(cell >= 0, units[np.maximum(cell, 0)], "unassigned")
    marker_units = np.where(over_macro, "over SRAMs", marker_units)
    say(f"{int(over_macro.sum())} listed markers over SRAMs, {int(((cell < 0) & ~over_macro).sum())} with no cell "
        "within 3 um")

    # Size the unit regions on a 2 um raster, each square going to the unit with the most cell area in it
    raster = 2.0
    cell_area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    unit_list = [unit for unit in UNIT_ORDER if unit in set(units)]
    owner, occupied = unit_owner(layout, units, unit_list, raster)
    print(f"\nMarkers per unit ({arguments.run}). A marker belongs to the standard cell whose outline holds its "
          "centre, or else to the nearest one within 3 um; cells take the unit of their instance name, or of the "
          "most common unit among their neighbours in the netlist. Region: 2 um squares where the unit has the most "
          "cell area. Estimate: cut-off categories weighted to the router's totals.")
    header = (f"{'unit':18s}{'cells':>8s}{'flops':>7s}{'hold':>7s}{'pins':>8s}{'region um2':>11s}{'listed':>8s}"
              f"{'complete':>9s}{'estimate':>9s}{'share':>7s}{'per 100 um2':>12s}{'per 100 pins':>13s}")
    print(header)
    scattered = ("clock tree", "scan enable", "unassigned")
    for number, unit in enumerate(unit_list + ["over SRAMs"]):
        select = units == unit
        region = float(np.count_nonzero((owner == number) & occupied) * raster * raster)
        if unit in scattered or unit == "over SRAMs":
            region = 0.0
        if unit == "over SRAMs":
            region = float(np.sum((macro_boxes[:, 2] - macro_boxes[:, 0]) * (macro_boxes[:, 3] - macro_boxes[:, 1])))
        on_unit = marker_units == unit
        estimate = weights[on_unit].sum()
        pins = int(layout["pins"][select & usable].sum())
        row = (unit, int((select & usable).sum()), int((select & (kinds_cell == "flop")).sum()),
               int((select & (kinds_cell == "hold")).sum()), pins, region, int(on_unit.sum()),
               int((on_unit & complete).sum()), estimate)
        region_text = f"{region:>11.0f}" if region else f"{'-':>11s}"
        per_area = f"{estimate / region * 100:>12.1f}" if region else f"{'-':>12s}"
        per_pin = f"{estimate / pins * 100:>13.1f}" if pins else f"{'-':>13s}"
        print(f"{unit:18s}{row[1]:>8d}{row[2]:>7d}{row[3]:>7d}{pins:>8d}{region_text}{row[6]:>8d}{row[7]:>9d}"
              f"{estimate:>9.0f}{estimate / weights.sum() * 100:>6.1f}%{per_area}{per_pin}")

    # Compare the markers on each kind of cell with that kind's share of the area
    print("\nMarkers by the kind of cell they fall on or beside, against that kind's share of standard-cell area")
    print(f"{'kind':18s}{'cells':>8s}{'area share':>11s}{'estimate':>10s}{'share':>8s}{'ratio':>7s}"
          f"{'complete share':>15s}")
    placed_area = cell_area[usable].sum()
    kind_of_marker = np.where(cell >= 0, kinds_cell[np.maximum(cell, 0)], "none")
    kind_of_marker = np.where(scan_hold[np.maximum(cell, 0)] & (cell >= 0), "hold (scan)", kind_of_marker)
    cell_kind = np.where(scan_hold, "hold (scan)", kinds_cell)
    for kind in ("logic", "flop", "hold (scan)", "hold", "gate", "clock"):
        share = cell_area[usable & (cell_kind == kind)].sum() / placed_area
        estimate = weights[kind_of_marker == kind].sum() / weights[~over_macro].sum()
        complete_share = np.count_nonzero((kind_of_marker == kind) & complete) / max(np.count_nonzero(
            complete & ~over_macro), 1)
        print(f"{kind:18s}{int((usable & (cell_kind == kind)).sum()):>8d}{share * 100:>10.1f}%"
              f"{weights[kind_of_marker == kind].sum():>10.0f}{estimate * 100:>7.1f}%{estimate / share:>7.2f}"
              f"{complete_share * 100:>14.1f}%")

    # Bin the markers and the placement
    estimate_grid = point_grid(centres, die, step, weights)
    complete_grid = point_grid(centres[complete], die, step)
    area = step * step
    macro_grid = area_grid(macro_boxes, die, step, (macro_boxes[:, 2] - macro_boxes[:, 0]) *
                           (macro_boxes[:, 3] - macro_boxes[:, 1]))
    cell_centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    free = np.maximum(area - macro_grid, 1e-9)
    factors = {
        "cell density": point_grid(cell_centres[usable], die, step, cell_area[usable]) / free,
        "pin density": point_grid(cell_centres[usable], die, step, layout["pins"][usable]) / free,
        "flop density": point_grid(cell_centres[kinds_cell == "flop"], die, step) / free,
        "hold density": point_grid(cell_centres[kinds_cell == "hold"], die, step) / free,
        "scan hold density": point_grid(cell_centres[scan_hold], die, step) / free,
    }
    factors["pins per cell area"] = factors["pin density"] / np.maximum(factors["cell density"], 1e-9)
    rows, columns = estimate_grid.shape
    full = (macro_grid / area < 0.05)
    full[-1, :] = False
    full[:, -1] = False
    print(f"\nCorrelation over {int(full.sum())} bins of {step:.2f} um free of SRAMs (Pearson r, Spearman rho, "
          "standardized coefficient of a joint linear fit)")
    for label, target in (("estimate", estimate_grid / area), ("complete categories", complete_grid / area)):
        result, explained = correlations(target[full], {name: grid[full] for name, grid in factors.items()})
        print(f"  markers per um2, {label} (joint fit R2 {explained:.2f})")
        for name, pearson, spearman, beta in result:
            print(f"    {name:20s} r {pearson:+.2f}  rho {spearman:+.2f}  beta {beta:+.2f}")
    density = estimate_grid / area
    print("\nPlacement by marker density quartile of the SRAM-free bins")
    quartiles = np.percentile(density[full], [25, 50, 75])
    print(f"{'quartile':10s}{'markers/um2':>12s}" + "".join(f"{name:>20s}" for name in factors))
    bands = np.digitize(density, quartiles)
    for band in range(4):
        select = full & (bands == band)
        print(f"{band + 1:<10d}{density[select].mean():>12.3f}" +
              "".join(f"{grid[select].mean():>20.3f}" for grid in factors.values()))

    # List the densest bins
    for label, ranking in (("estimate", density), ("complete categories", complete_grid / area)):
        print(f"\nTen densest bins by {label} (markers per um2: estimate, complete categories)")
        for flat in np.argsort(ranking, axis=None)[::-1][:10]:
            row, column = divmod(int(flat), columns)
            x, y = (column + 0.5) * step, (row + 0.5) * step
            near = ((np.abs(cell_centres[:, 0] - x) < step / 2) & (np.abs(cell_centres[:, 1] - y) < step / 2) &
                    usable)
            top_unit = Counter(units[near]).most_common(1)
            print(f"  ({x:6.1f}, {y:6.1f}) um {density[row, column]:6.2f} {complete_grid[row, column] / area:5.2f}"
                  f"  cells {cell_area[near].sum() / free[row, column]:.2f}"
                  f"  pins {layout['pins'][near].sum() / free[row, column]:5.2f}/um2"
                  f"  flops {int((kinds_cell[near] == 'flop').sum()):3d}  hold {int((kinds_cell[near] == 'hold').sum()):3d}"
                  f"  SRAM {macro_grid[row, column] / area:.2f}  unit {top_unit[0][0] if top_unit else '-'}")

    # List the masters over-represented in the densest tenth of the bins
    hot = full & (density >= np.percentile(density[full], 90))
    column = np.clip((cell_centres[:, 0] // step).astype(int), 0, columns - 1)
    row = np.clip((cell_centres[:, 1] // step).astype(int), 0, rows - 1)
    in_hot = hot[row, column] & usable
    masters = np.array([re.sub(r"_ASAP7_75t_\w+$", "", master) for master in layout["masters"]])
    everywhere = Counter(masters[usable])
    inside = Counter(masters[in_hot])
    print(f"\nMasters in the densest tenth of the SRAM-free bins ({int(hot.sum())} bins, {int(in_hot.sum())} cells), "
          "against their share of all cells")
    enriched = sorted(((inside[master] / in_hot.sum()) / (count / usable.sum()), master)
                      for master, count in everywhere.items() if count >= 300)
    for ratio, master in enriched[::-1][:8] + enriched[:4]:
        print(f"  {master:16s} {inside[master]:6d} of {everywhere[master]:6d}  ratio {ratio:.2f}")

    # Spread the markers by distance from the SRAMs
    print("\nMarkers by distance from the nearest SRAM edge (estimate, per um2 of the band)")
    fine = 0.5
    xs = np.arange(die[0] + fine / 2, die[2], fine)
    ys = np.arange(die[1] + fine / 2, die[3], fine)
    grid_x, grid_y = np.meshgrid(xs, ys)

    def macro_distance(x, y):
        distance = np.full(np.shape(x), np.inf)
        for macro in macro_boxes:
            gap_x = np.maximum(np.maximum(macro[0] - x, x - macro[2]), 0)
            gap_y = np.maximum(np.maximum(macro[1] - y, y - macro[3]), 0)
            distance = np.minimum(distance, np.hypot(gap_x, gap_y))
        return distance

    raster_distance = macro_distance(grid_x, grid_y)
    marker_distance = macro_distance(centres[:, 0], centres[:, 1])
    for low, high in ((0, 0), (0, 2), (2, 5), (5, 10), (10, 20), (20, 1e9)):
        if high == 0:
            band_area = np.count_nonzero(raster_distance == 0) * fine * fine
            select = marker_distance == 0
            name = "over SRAMs"
        else:
            band_area = np.count_nonzero((raster_distance > low) & (raster_distance <= high)) * fine * fine
            select = (marker_distance > low) & (marker_distance <= high)
            name = f"{low}-{high:g} um" if high < 1e9 else f"over {low} um"
        print(f"  {name:12s} area {band_area:8.0f} um2  markers {weights[select].sum():8.0f}  "
              f"{weights[select].sum() / max(band_area, 1):6.2f}/um2")

    # Place the markers within the pitch of the M5 and M6 straps
    print("\nMarkers against the power straps: position within the strap pitch (estimate), SRAMs left out")
    for strap_layer, axis in (("M5", 0), ("M6", 1)):
        edges = {}
        for layer, net, box in layout["straps"]:
            if layer == strap_layer:
                edges.setdefault(net, set()).add((round(box[axis], 3), round(box[axis + 2], 3)))
        if len(edges) != 2 or min(len(value) for value in edges.values()) < 4:
            fail(f"no {strap_layer} straps of both supplies in the layout table")
        pitch = float(np.median(np.diff(sorted(low for low, high in edges["VDD"]))))
        phases = sorted((low % pitch, high - low) for value in edges.values() for low, high in list(value)[:1])
        pair_low, pair_high = phases[0][0], phases[-1][0] + phases[-1][1]
        print(f"  {strap_layer}: pitch {pitch:.3f} um, straps of {', '.join(f'{width:.3f}' for _, width in phases)} um "
              f"at {', '.join(f'{phase:.3f}' for phase, _ in phases)} um within the pitch")
        phase = centres[:, axis] % pitch
        near = (phase >= pair_low - 0.1) & (phase <= pair_high + 0.1)
        expected = (pair_high - pair_low + 0.2) / pitch
        for layer in ("M2", "M3", "V3", "M4", "V4", "M5", "M6"):
            select = (marker_layers == layer) & ~over_macro
            if select.sum() < 50:
                continue
            share = weights[select & near].sum() / weights[select].sum()
            print(f"    {layer}: {share * 100:5.1f}% of markers within 0.1 um of the strap pair, "
                  f"{expected * 100:.1f}% of the area, ratio {share / expected:.2f}")
        histogram = np.histogram(phase[~over_macro], bins=20, range=(0, pitch), weights=weights[~over_macro])[0]
        print("    all layers by 1/20 of the pitch: " + " ".join(f"{value / histogram.mean():.2f}"
                                                              for value in histogram))

    # Sort the nets named in the markers, against their share of the wire
    net_class = {}
    class_length = Counter()
    rule_nets = set()
    if arguments.rule_nets:
        if not os.path.isfile(arguments.rule_nets):
            fail(f"missing net list {arguments.rule_nets}")
        with open(arguments.rule_nets) as handle:
            rule_nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
        if not rule_nets:
            fail(f"{arguments.rule_nets} names no net")
        missing = rule_nets - {net[0] for net in layout["nets"]}
        if missing:
            fail(f"{len(missing)} nets of {arguments.rule_nets} are not in the layout table, such as {sorted(missing)[0]}")
    for name, sig_type, driver, loads, length in layout["nets"]:
        if name in rule_nets:
            kind = "clock, tree rule"
        elif name.startswith("scan_en"):
            kind = "scan enable"
        elif sig_type == "CLOCK":
            kind = "clock"
        elif any(load.endswith(":SI") for load in loads) or (driver.isdigit() and kinds_cell[int(driver)] == "hold"):
            kind = "scan or hold path"
        else:
            kind = "other signal"
        net_class[name] = kind
        class_length[kind] += length
    total_length = sum(class_length.values())
    print("\nMarkers naming a net of each class (estimate; a marker between two nets counts for both)")
    for kind in ("other signal", "scan or hold path", "clock, tree rule", "clock", "scan enable", "supply"):
        if kind == "clock, tree rule" and not rule_nets:
            continue
        select = np.array([any((net_class.get(name, "supply") == kind) for name in names)
                           for names in marker_sources])
        length_text = (f"{class_length[kind] / total_length * 100:5.1f}% of the signal wire"
                       if kind != "supply" else "")
        print(f"  {kind:18s} {weights[select].sum():8.0f} markers {weights[select].sum() / weights.sum() * 100:5.1f}%"
              f"  {length_text}")

    # Draw the map
    title = (f"{arguments.run}: router markers {arguments.stage}, estimate per um2 in {step:.2f} um bins")
    render(arguments.image, layout, step, density, units, unit_list, title, "markers per um2")
    tag_png(arguments.image, f"scripts/marker_map.py from {arguments.report} and {arguments.odb} ({arguments.run})")
    say(f"wrote {arguments.image} ({os.path.getsize(arguments.image) // 1024} KB)")


if __name__ == "__main__":
    main()
