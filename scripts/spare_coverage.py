#!/usr/bin/env python3
"""Spare-cell groups of a level's legalized DEF and the own-logic cells they cover."""

import argparse
import json
import struct
import sys
import time
import traceback
import zlib
from array import array
from collections import Counter
from pathlib import Path

import numpy as np

LIBRARY = "sky130_fd_sc_hd__"
MIX = ("inv_1,inv_4,buf_1,buf_4,nand2_1,nor2_1,a21oi_1,o21ai_1,"
       "xor2_1,mux2_1,sdfxtp_1,sedfxtp_1,conb_1")
PHYSICAL = (("fill_", "fill"), ("tapvpwrvgnd_", "tap"), ("decap_", "decap"))
SPARE_PREFIX = "spare_"
LISTED = 20
MAP_PIXELS = 1500
DENSITY_BLOCK_UM = 10.0

COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED",
                     "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
PLACEMENTS = {"FIXED", "COVER", "PLACED"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "COMPONENTMASKSHIFT", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class DefError(Exception):
    pass


class Spare:
    __slots__ = ("name", "master", "x", "y", "line")

    def __init__(self, name, master, x, y, line):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.line = line


class Level:
    def __init__(self, path):
        self.path = str(path)
        self.design = None
        self.units = None
        self.die = None
        self.declared = None
        self.components = 0
        self.unplaced = 0
        self.physical = Counter()
        self.logic_names = []
        self.logic_x = array("q")
        self.logic_y = array("q")
        self.spares = []
        self.macros = []

    def add(self, name, master, place, line):
        self.components += 1
        plain = name.replace("\\", "")
        x, y, orient = place if place else (None, None, None)
        if plain.startswith(SPARE_PREFIX):
            self.spares.append(Spare(plain, master, x, y, line))
            return
        if place is None:
            self.unplaced += 1
            return
        if not master.startswith(LIBRARY):
            self.macros.append((plain, master, x, y, orient))
            return
        cell = master[len(LIBRARY):]
        for prefix, kind in PHYSICAL:
            if cell.startswith(prefix):
                self.physical[kind] += 1
                return
        self.logic_names.append(plain)
        self.logic_x.append(x)
        self.logic_y.append(y)


# DEF reader
# Only DESIGN, UNITS, DIEAREA and COMPONENTS are read, and reading stops at
# END COMPONENTS. The file must still end with END DESIGN, so that a DEF that
# is being written is refused.

def ends_with_end_design(path):
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 4096))
        lines = [line.strip() for line in handle.read().decode(errors="replace").splitlines()]
    lines = [line for line in lines if line]
    return bool(lines) and lines[-1] == "END DESIGN"


def header(level, words, number):
    where = f"line {number}"
    if words[-1] != ";":
        raise DefError(f"{where}: {words[0]} statement without ';'")
    if words[0] == "DESIGN":
        if len(words) != 3:
            raise DefError(f"{where}: DESIGN statement not understood")
        level.design = words[1]
    elif words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
            raise DefError(f"{where}: UNITS statement not understood")
        level.units = int(words[3])
    elif words[0] == "DIEAREA":
        points = words[1:-1]
        if len(points) < 8 or len(points) % 4:
            raise DefError(f"{where}: DIEAREA statement not understood")
        xs, ys = [], []
        for at in range(0, len(points), 4):
            if points[at] != "(" or points[at + 3] != ")":
                raise DefError(f"{where}: DIEAREA point not understood")
            try:
                xs.append(int(points[at + 1]))
                ys.append(int(points[at + 2]))
            except ValueError:
                raise DefError(f"{where}: DIEAREA point is not in integer units")
        level.die = (min(xs), min(ys), max(xs), max(ys))


def parse_component(level, tokens, number):
    where = f"line {number}"
    if len(tokens) < 4 or tokens[0] != "-" or tokens[2] in ("+", ";"):
        raise DefError(f"{where}: component statement not understood")
    name, master = tokens[1], tokens[2]
    place = None
    at, last = 3, len(tokens) - 1
    while at < last:
        if tokens[at] != "+" or at + 1 >= last:
            raise DefError(f"{where}: component {name}: '{tokens[at]}' outside a '+' option")
        keyword = tokens[at + 1]
        if keyword not in COMPONENT_OPTIONS:
            raise DefError(f"{where}: component {name}: option {keyword} not understood")
        if keyword in PLACEMENTS:
            group = tokens[at + 2:at + 7]
            if place or len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise DefError(f"{where}: component {name}: placement not understood")
            try:
                place = (int(group[1]), int(group[2]), group[4])
            except ValueError:
                raise DefError(f"{where}: component {name}: placement is not in integer units")
            at += 7
            continue
        at += 2
        while at < last and tokens[at] != "+":
            at += 1
    level.add(name, master, place, number)


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise DefError("no such file")
    if not ends_with_end_design(path):
        raise DefError("does not end with END DESIGN (incomplete or still being written)")
    level = Level(path)
    skipping = None
    statement, start = [], 0
    in_components = finished = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if in_components:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "END":
                    if statement:
                        raise DefError(f"line {start}: component statement without ';'")
                    if words[1:] != ["COMPONENTS"]:
                        raise DefError(f"line {number}: '{line.strip()}' inside COMPONENTS")
                    finished = True
                    break
                if words[0] == "-":
                    if statement:
                        raise DefError(f"line {start}: component statement without ';'")
                    start = number
                elif not statement:
                    raise DefError(f"line {number}: '{line.strip()[:80]}' is not a component statement")
                statement.extend(words)
                if statement[-1] == ";":
                    parse_component(level, statement, start)
                    statement = []
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skipping:
                if words[:2] == ["END", skipping] or words[0] == skipping == "ENDEXT":
                    skipping = None
                continue
            if words[0] in SKIPPED_SECTIONS:
                skipping = words[0]
            elif words[0] == "BEGINEXT":
                skipping = "ENDEXT"
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header(level, line.replace("(", " ( ").replace(")", " ) ").split(), number)
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise DefError(f"line {number}: COMPONENTS statement not understood")
                level.declared = int(words[1])
                in_components = True
            elif words[:2] == ["END", "DESIGN"]:
                break

    if level.declared is None:
        raise DefError("no COMPONENTS section")
    if not finished:
        raise DefError("file ends inside COMPONENTS")
    if level.components != level.declared:
        raise DefError(f"COMPONENTS declares {level.declared} components but holds {level.components}")
    for missing, value in (("DESIGN", level.design), ("UNITS", level.units), ("DIEAREA", level.die)):
        if value is None:
            raise DefError(f"no {missing} statement before the end of COMPONENTS")
    if not level.logic_names:
        raise DefError("no own-logic cell in COMPONENTS, nothing to measure")
    return level


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes


# Spare groups

def group_spares(spares, mix):
    findings = []
    members = {}
    for spare in spares:
        index, _, cell = spare.name[len(SPARE_PREFIX):].partition("_")
        canonical = index.isdigit() and str(int(index)) == index
        # A group's clock feed buffer (spare_<G>_clkfeed) is no member of the
        # mix; it is counted among the spare cells
        if canonical and cell == "clkfeed" and "clkbuf" in spare.master:
            continue
        if not canonical or cell not in mix:
            findings.append(f"{spare.name} ({spare.master}, line {spare.line}): name is not "
                            f"spare_<G>_<cell> with a decimal G and a cell of the mix")
            continue
        members.setdefault(int(index), []).append((cell, spare))

    complete, incomplete = [], []
    for index in sorted(members):
        problems = []
        cells = Counter(cell for cell, _ in members[index])
        for cell, spare in members[index]:
            if spare.master != LIBRARY + cell:
                problems.append(f"{spare.name} is {spare.master}")
            if spare.x is None:
                problems.append(f"{spare.name} is not placed")
        problems += [f"{cell} {count} times" for cell, count in cells.items() if count > 1]
        missing = [cell for cell in mix if cell not in cells]
        if missing:
            problems.append("no " + ", ".join(missing))
        group = {"group": index, "cells": len(members[index]), "problems": problems,
                 "names": [spare.name for _, spare in members[index]]}
        if problems:
            incomplete.append(group)
            findings.append(f"group {index} incomplete, {len(members[index])} cells: " + "; ".join(problems))
            continue
        group["x"] = np.array([spare.x for _, spare in members[index]], dtype=np.int64)
        group["y"] = np.array([spare.y for _, spare in members[index]], dtype=np.int64)
        complete.append(group)
    return complete, incomplete, findings


# Distance
# The farthest member of a group is what counts. In the rotated frame
# u = x + y, v = x - y the Manhattan distance is max(|du|, |dv|), so a group
# is fully described by its bounding box in u and v.

def group_boxes(groups):
    boxes = np.zeros((len(groups), 4), dtype=np.int64)
    for row, group in enumerate(groups):
        u = group["x"] + group["y"]
        v = group["x"] - group["y"]
        boxes[row] = (u.min(), u.max(), v.min(), v.max())
    return boxes


def farthest(u, v, boxes):
    """Distance from each cell (rows) to the farthest member of each group (columns)."""
    return np.maximum(np.maximum(u[:, None] - boxes[None, :, 0], boxes[None, :, 1] - u[:, None]),
                      np.maximum(v[:, None] - boxes[None, :, 2], boxes[None, :, 3] - v[:, None]))


def nearest_groups(u, v, boxes, limit):
    count = len(u)
    best = np.full(count, np.iinfo(np.int64).max, dtype=np.int64)
    nearest = np.full(count, -1, dtype=np.int64)
    if not len(boxes):
        return best, nearest

    # Buckets of one limit in u and v, each checked against the groups that can lie within the limit
    bucket_u, bucket_v = u // limit, v // limit
    order = np.lexsort((bucket_v, bucket_u))
    keys = np.stack((bucket_u[order], bucket_v[order]), axis=1)
    starts = np.flatnonzero(np.any(np.diff(keys, axis=0) != 0, axis=1)) + 1
    for begin, end in zip(np.concatenate(([0], starts)), np.concatenate((starts, [count]))):
        low_u, low_v = keys[begin] * limit
        fits = ((boxes[:, 0] >= low_u - limit) & (boxes[:, 1] < low_u + 2 * limit)
                & (boxes[:, 2] >= low_v - limit) & (boxes[:, 3] < low_v + 2 * limit))
        candidates = np.flatnonzero(fits)
        if not len(candidates):
            continue
        cells = order[begin:end]
        distance = farthest(u[cells], v[cells], boxes[candidates])
        pick = distance.argmin(axis=1)
        best[cells] = distance[np.arange(len(cells)), pick]
        nearest[cells] = candidates[pick]

    # Cells left beyond the limit are measured against every group, for their true distance
    beyond = np.flatnonzero(best > limit)
    step = max(1, 4_000_000 // len(boxes))
    for begin in range(0, len(beyond), step):
        cells = beyond[begin:begin + step]
        distance = farthest(u[cells], v[cells], boxes)
        pick = distance.argmin(axis=1)
        best[cells] = distance[np.arange(len(cells)), pick]
        nearest[cells] = pick
    return best, nearest


# Map

def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace"))
                           + chunk(b"IDAT", zlib.compress(raw.tobytes(), 6))
                           + chunk(b"IEND", b""))


def draw_map(path, level, sizes, groups, outside, uncovered, gap, limit):
    x0, y0, x1, y1 = level.die
    scale = (MAP_PIXELS - 1) / max(x1 - x0, y1 - y0)
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixels(x, y):
        x, y = np.asarray(x, dtype=np.float64), np.asarray(y, dtype=np.float64)
        columns = np.clip(((x - x0) * scale).astype(np.int64), 0, width - 1)
        rows = np.clip(height - 1 - ((y - y0) * scale).astype(np.int64), 0, height - 1)
        return rows, columns

    def mark(x, y, half, color):
        rows, columns = pixels(x, y)
        for row_step in range(-half, half + 1):
            for column_step in range(-half, half + 1):
                image[np.clip(rows + row_step, 0, height - 1),
                      np.clip(columns + column_step, 0, width - 1)] = color

    # Own-logic density
    block = max(2, int(round(DENSITY_BLOCK_UM * level.units * scale)))
    rows, columns = pixels(np.frombuffer(level.logic_x, dtype=np.int64),
                           np.frombuffer(level.logic_y, dtype=np.int64))
    block_rows, block_columns = -(-height // block), -(-width // block)
    density = np.bincount((rows // block) * block_columns + columns // block,
                          minlength=block_rows * block_columns).reshape(block_rows, block_columns)
    shade = np.minimum(density / max(1.0, np.percentile(density[density > 0], 95)), 1.0)
    light, dark = np.array([225, 240, 225]), np.array([125, 185, 125])
    colors = (light + (dark - light) * shade[..., None]).astype(np.uint8)
    colors[density == 0] = 255
    image[:] = np.repeat(np.repeat(colors, block, axis=0), block, axis=1)[:height, :width]

    # Macros
    missing = set()
    for _, master, x, y, orient in level.macros:
        if master not in sizes:
            missing.add(master)
            mark([x], [y], 3, (90, 90, 90))
            continue
        box_width, box_height = (value * level.units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            box_width, box_height = box_height, box_width
        top, left = pixels(x, y + box_height)
        bottom, right = pixels(x + box_width, y)
        image[top:bottom + 1, left:right + 1] = (200, 200, 200)
        image[top:bottom + 1, [left, right]] = (120, 120, 120)
        image[[top, bottom], left:right + 1] = (120, 120, 120)

    # Die outline
    image[:2, :] = image[-2:, :] = 0
    image[:, :2] = image[:, -2:] = 0

    # Spares outside complete groups, cells not covered, the planted gap, complete groups
    placed = [spare for spare in outside if spare.x is not None]
    if placed:
        mark([spare.x for spare in placed], [spare.y for spare in placed], 2, (235, 140, 0))
    if len(uncovered):
        mark(np.frombuffer(level.logic_x, dtype=np.int64)[uncovered],
             np.frombuffer(level.logic_y, dtype=np.int64)[uncovered], 1, (30, 60, 220))
    if gap:
        steps = np.linspace(0.0, 1.0, 2000)
        for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
            mark(gap["x"] + sign_x * limit * steps, gap["y"] + sign_y * limit * (1 - steps), 0, (30, 60, 220))
    if groups:
        mark([group["x"].mean() for group in groups], [group["y"].mean() for group in groups], 4, (210, 20, 20))

    write_png(path, image, f"generated by scripts/spare_coverage.py from {level.path}")
    return sorted(missing), (width, height)


CAPTION = (f"die outline black, macros grey, own-logic cells green (darker where denser, in "
           f"{DENSITY_BLOCK_UM:g} um blocks), complete spare groups red, spares outside complete "
           f"groups orange, cells not covered blue")


# Report

def micron(value, units):
    return round(float(value) / units, 3)


def text_report(result):
    lines = [f"Spare coverage of {result['level']}, from {result['def']}",
             f"limit {result['limit_um']:g} um Manhattan between cell origins to every cell of a complete "
             f"group of {len(result['mix'])} ({','.join(result['mix'])})"]
    physical = result["physical"]
    lines.append(f"components {result['components']}: fill {physical['fill']}, tap {physical['tap']}, "
                 f"decap {physical['decap']}, macros {result['macros']}, unplaced {result['unplaced']}")
    lines.append(f"standard cells with fill, tap and decap aside {result['standard_cells']}, of which "
                 f"placed spare cells {result['placed_spare_cells']} ({result['spare_share_percent']:.2f} %)")
    groups = result["groups"]
    lines.append(f"spare groups complete {groups['complete']}, incomplete {groups['incomplete']}, "
                 f"measured {groups['measured']}; "
                 f"spare cells {result['spare_cells']}, outside complete groups {result['spares_outside_groups']}")
    gap = result["planted_gap"]
    if gap:
        lines.append(f"planted gap: {gap['dropped_groups']} complete groups within the limit of {gap['cell']} "
                     f"at ({gap['x_um']}, {gap['y_um']}) um, the own-logic cell nearest the centroid of own "
                     f"logic, were dropped before measuring; that cell is "
                     f"{'not covered' if gap['caught'] else 'still covered'}")
    worst = result["worst"]
    worst_text = f"{worst['distance_um']} um at {worst['cell']}" if worst else "none, no complete group"
    lines.append(f"own-logic cells measured {result['own_logic_cells']}, worst distance {worst_text}")
    missed = result["not_covered"]
    order = ", farthest first:" if worst else ", first in DEF order:"
    lines.append(f"cells not covered {missed['count']}" + (order if missed["count"] else ""))
    for item in missed["listed"]:
        distance = f"{item['distance_um']} um" if item["distance_um"] is not None else "no group"
        lines.append(f"  {item['cell']}  {distance}")
    if missed["count"] > len(missed["listed"]):
        lines.append(f"  and {missed['count'] - len(missed['listed'])} more")
    if result["findings"]:
        lines.append(f"spare findings {len(result['findings'])}:")
        lines += [f"  {finding}" for finding in result["findings"][:LISTED]]
        if len(result["findings"]) > LISTED:
            lines.append(f"  and {len(result['findings']) - LISTED} more")
    if result["map"]:
        lines.append(f"map {result['map']['path']} ({result['map']['size'][0]} x {result['map']['size'][1]} px): "
                     f"{CAPTION}" + (", the planted gap's limit as a blue diamond" if gap else ""))
        if result["map"]["macros_without_size"]:
            lines.append("macros without a LEF size, drawn as dark marks: "
                         + ", ".join(result["map"]["macros_without_size"]))
    return "\n".join(lines) + "\n"


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="legalized DEF of the level")
    parser.add_argument("--mix", default=MIX, help="cells of one spare group, without the library prefix")
    parser.add_argument("--limit-um", type=float, default=150.0)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros, for the map")
    parser.add_argument("--json")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--map", help="PNG map of spares and coverage")
    parser.add_argument("--plant-gap", action="store_true",
                        help="drop every complete group within the limit of the own-logic cell nearest "
                             "the centroid of own logic before measuring")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the check fails on its findings, 1 if it passes")
    args = parser.parse_args()

    started = time.time()
    mix = [cell.strip().removeprefix(LIBRARY) for cell in args.mix.split(",") if cell.strip()]
    if not mix or len(set(mix)) != len(mix):
        parser.error("--mix must name each cell once")
    if args.limit_um <= 0:
        parser.error("--limit-um must be positive")
    for path in (args.json, args.report, args.map):
        if path:
            Path(path).unlink(missing_ok=True)

    # Inputs
    try:
        level = read_def(args.def_path)
        sizes = read_lef_sizes(args.lef)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL, NO ANSWER spare coverage: {args.def_path}: {error}")
        if args.json:
            write(args.json, json.dumps({"generator": "scripts/spare_coverage.py", "def": args.def_path,
                                         "verdict": "unreadable", "error": str(error), "exit": 2}, indent=1) + "\n")
        return 2
    units = level.units
    limit = int(round(args.limit_um * units))

    groups, incomplete, findings = group_spares(level.spares, mix)
    grouped = {name for group in groups for name in group["names"]}
    outside = [spare for spare in level.spares if spare.name not in grouped]
    xs = np.frombuffer(level.logic_x, dtype=np.int64)
    ys = np.frombuffer(level.logic_y, dtype=np.int64)
    u, v = xs + ys, xs - ys

    # Planted gap
    parsed = len(groups)
    gap = None
    if args.plant_gap:
        centre = int(np.argmin(np.abs(xs - xs.mean()) + np.abs(ys - ys.mean())))
        boxes = group_boxes(groups)
        close = farthest(u[centre:centre + 1], v[centre:centre + 1], boxes)[0] <= limit if groups else []
        gap = {"cell": level.logic_names[centre], "index": centre, "x": int(xs[centre]), "y": int(ys[centre]),
               "x_um": micron(xs[centre], units), "y_um": micron(ys[centre], units),
               "dropped_groups": int(np.count_nonzero(close)),
               "dropped": [group["group"] for group, drop in zip(groups, close) if drop]}
        groups = [group for group, drop in zip(groups, close) if not drop]

    # Coverage
    best, nearest = nearest_groups(u, v, group_boxes(groups), limit)
    uncovered = np.flatnonzero(best > limit)
    if groups:
        uncovered = uncovered[np.lexsort((uncovered, -best[uncovered]))]
        worst_cell = int(np.argmax(best))
        worst = {"cell": level.logic_names[worst_cell], "distance_um": micron(best[worst_cell], units),
                 "group": groups[nearest[worst_cell]]["group"]}
    else:
        worst = None
    listed = [{"cell": level.logic_names[cell],
               "distance_um": micron(best[cell], units) if groups else None} for cell in uncovered[:LISTED]]
    if gap:
        gap["caught"] = bool(best[gap["index"]] > limit)

    placed_spares = sum(1 for spare in level.spares
                        if spare.x is not None and spare.master.startswith(LIBRARY)
                        and not any(spare.master[len(LIBRARY):].startswith(prefix) for prefix, _ in PHYSICAL))
    standard = len(level.logic_names) + placed_spares
    result = {
        "generator": "scripts/spare_coverage.py",
        "def": level.path,
        "level": level.design,
        "limit_um": args.limit_um,
        "mix": mix,
        "components": level.components,
        "physical": {kind: level.physical[kind] for _, kind in PHYSICAL},
        "macros": len(level.macros),
        "unplaced": level.unplaced,
        "groups": {"complete": parsed, "incomplete": len(incomplete), "measured": len(groups),
                   "incomplete_list": [{key: group[key] for key in ("group", "cells", "problems")}
                                       for group in incomplete]},
        "spare_cells": len(level.spares),
        "placed_spare_cells": placed_spares,
        "spares_outside_groups": len(outside),
        "standard_cells": standard,
        "spare_share_percent": round(100.0 * placed_spares / standard, 3),
        "own_logic_cells": len(level.logic_names),
        "worst": worst,
        "not_covered": {"count": int(len(uncovered)), "listed": listed},
        "findings": findings,
        "planted_gap": {key: value for key, value in gap.items() if key not in ("index", "x", "y")} if gap else None,
        "map": None,
    }

    # Map
    if args.map:
        missing, size = draw_map(args.map, level, sizes, groups, outside, uncovered, gap, limit)
        result["map"] = {"path": args.map, "size": list(size), "caption": CAPTION, "macros_without_size": missing}

    # Verdict
    failed = bool(len(uncovered) or findings)
    summary = (f"{level.design}: {len(groups)} complete spare groups measured, {len(uncovered)} of "
               f"{len(level.logic_names)} own-logic cells not covered within {args.limit_um:g} um, "
               f"{len(outside)} spare cells outside complete groups")
    if args.plant_gap and not gap["caught"]:
        word, code = "FAIL", 1
        summary += f"; planted gap at {gap['cell']} NOT caught"
    elif args.expect_fail:
        word, code = ("FAIL AS EXPECTED", 0) if failed else ("FAIL, PASSED WHERE A FAILURE WAS EXPECTED", 1)
    else:
        word, code = ("FAIL", 1) if failed else ("PASS", 0)
    if args.plant_gap and gap["caught"]:
        summary += f"; planted gap at {gap['cell']} caught"
    result["verdict"] = "fail" if failed else "pass"
    result["exit"] = code
    result["seconds"] = round(time.time() - started, 1)

    text = text_report(result)
    line = f"{word} spare coverage {summary} ({result['seconds']} s)"
    if args.report:
        write(args.report, "Generated by scripts/spare_coverage.py\n" + text + line + "\n")
    if args.json:
        write(args.json, json.dumps(result, indent=1) + "\n")
    print(text + line)
    return code


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        # A crash must not read as a coverage failure, which --expect-fail would accept
        traceback.print_exc()
        print("FAIL, NO ANSWER spare coverage: the check crashed")
        sys.exit(2)
