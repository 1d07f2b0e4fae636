#!/usr/bin/env python3
"""Floorplan of both levels, sized from the synthesized netlists."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.55
ASPECT = 2.0
SITE_W = 0.46
ROW_H = 2.72
HALO = 10.0
LANE_CHANNEL = 40.0
MACRO_GAP = 60.0
SHORT_ROW = 14.0
DIE_MARGIN = 20.0
LANE_MARGIN_X = 12 * SITE_W
LANE_MARGIN_Y = 2 * ROW_H
SRAM_TOP_GRID = 6.9
SRAM_TOP_OFFSET = 0.8
LANE_MODULE = "desp_lane"

# Regions west to east, as edge-to-edge gaps that share the width left over
# by the macros. The weights follow the region widths of the plan, but for
# the crossbar channel between the frame columns, which takes a share of the
# output strip because a first global route overflowed there.
GAP_WEIGHTS = {
    "fft_channel": 150.0,
    "fft_to_frame": 120.0,
    "frame_channel": 250.0,
    "frame_to_lanes": 220.0,
    "output_strip": 300.0,
}
INGEST_STRIP = 120.0


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def dbu(value):
    return round(value * 1000) / 1000


# LEF reading

def read_lef(paths):
    """Sizes, classes and pin edges of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(v) for v in rect.groups())
                    pins[pin.group(1)] = pin_edge(x1, y1, x2, y2, width, height)
            macros[name] = {"width": width, "height": height,
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def pin_edge(x1, y1, x2, y2, width, height):
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def bus_edge(macro, prefix):
    """The edge that holds most bits of a bus."""
    edges = [edge for pin, edge in macro["pins"].items()
             if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", pin)]
    if not edges:
        sys.exit(f"floorplan: no pin {prefix} in the LEF")
    return max(set(edges), key=edges.count)


# Netlist reading

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+(\\\S+|\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.S | re.M):
        cells = []
        for statement in STATEMENT.finditer(match.group(2)):
            master, name = statement.group(1), statement.group(2)
            if master in KEYWORDS:
                continue
            cells.append((master.lstrip("\\"), name.lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = cells
    return modules


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def level_stats(netlist, top, lef, exclude):
    """Standard cells of one level, by unit, without macros or excluded modules."""
    modules = read_netlist(netlist)
    if top not in modules:
        sys.exit(f"floorplan: module {top} not in {netlist}")
    stats = {"cells": 0, "area_um2": 0.0, "scan_area_um2": 0.0, "flops": 0, "units": {}, "macros": {},
             "excluded": {}}

    def walk(module, prefix):
        for master, name in modules[module]:
            path = prefix + name
            if master in exclude:
                stats["excluded"][master] = stats["excluded"].get(master, 0) + 1
                continue
            if master in modules:
                walk(master, path + ".")
                continue
            if master not in lef:
                sys.exit(f"floorplan: cell {master} of {path} has no LEF")
            cell = lef[master]
            if cell["class"] == "BLOCK":
                stats["macros"].setdefault(master, []).append(path)
                continue
            area = cell["width"] * cell["height"]
            twin = re.sub(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$", r"\1s\2", master)
            if twin != master and twin in lef:
                stats["flops"] += 1
                stats["scan_area_um2"] += lef[twin]["width"] * lef[twin]["height"]
            else:
                stats["scan_area_um2"] += area
            unit = unit_of(path) if prefix or "." in name else "(top level)"
            entry = stats["units"].setdefault(unit, {"cells": 0, "area_um2": 0.0})
            entry["cells"] += 1
            entry["area_um2"] += area
            stats["cells"] += 1
            stats["area_um2"] += area

    walk(top, "")
    # Units with a handful of cells are the top's own glue
    glue = {"cells": 0, "area_um2": 0.0}
    for unit in [u for u, e in stats["units"].items() if e["cells"] < 20]:
        entry = stats["units"].pop(unit)
        glue["cells"] += entry["cells"]
        glue["area_um2"] += entry["area_um2"]
    if glue["cells"]:
        stats["units"]["(top level)"] = glue
    return stats


# Sizing

def lane_outline(core_height, lanes, lane_area):
    die_height = (core_height - 2 * HALO - (lanes - 1) * LANE_CHANNEL) / lanes
    lane_core_height = snap_down(die_height - 2 * LANE_MARGIN_Y, ROW_H)
    lane_core_width = snap_up(lane_area / UTILIZATION / lane_core_height, SITE_W)
    return {
        "die": [0.0, 0.0, dbu(lane_core_width + 2 * LANE_MARGIN_X),
                dbu(lane_core_height + 2 * LANE_MARGIN_Y)],
        "core": [dbu(LANE_MARGIN_X), dbu(LANE_MARGIN_Y),
                 dbu(LANE_MARGIN_X + lane_core_width), dbu(LANE_MARGIN_Y + lane_core_height)],
    }


def size_top(top_area, sram_area, lanes, lane_area):
    """Core height and width for 55% of the core, about twice as wide as tall."""
    height = math.sqrt((top_area + sram_area + lanes * lane_area / UTILIZATION)
                       / UTILIZATION / ASPECT)
    for _ in range(50):
        outline = lane_outline(height, lanes, lane_area)
        lane_box = outline["die"][2] * outline["die"][3]
        needed = (top_area + sram_area + lanes * lane_box) / UTILIZATION
        height = math.sqrt(needed / ASPECT)
    core_height = snap_up(height, ROW_H)
    outline = lane_outline(core_height, lanes, lane_area)
    lane_box = outline["die"][2] * outline["die"][3]
    needed = (top_area + sram_area + lanes * lane_box) / UTILIZATION
    core_width = snap_up(needed / core_height, SITE_W)
    return core_width, core_height, outline


def spread(total, weights, minimum):
    """Shares of a length by weight, none below the minimum."""
    scale = total / sum(weights.values())
    shares = {key: weight * scale for key, weight in weights.items()}
    short = [key for key, value in shares.items() if value < minimum]
    if short:
        rest = {key: weights[key] for key in weights if key not in short}
        if not rest:
            sys.exit("floorplan: the core is too small for the macro channels")
        shares = {key: minimum for key in short}
        shares.update(spread(total - minimum * len(short), rest, minimum))
    return shares


def sram_y(bottom, height, origin):
    """Moves a macro down so that its top edge lies 0.8 um above a 6.9 um grid line."""
    top = origin + bottom + height
    line = math.floor((top - SRAM_TOP_OFFSET) / SRAM_TOP_GRID) * SRAM_TOP_GRID
    return dbu(line + SRAM_TOP_OFFSET - height - origin)


def orientation(macro, data_edge, control_edge):
    """Mirrors a macro so that its read data face data_edge and its read
    address faces control_edge."""
    flip_x = bus_edge(macro, "dout1") != data_edge
    flip_y = bus_edge(macro, "addr1") != control_edge
    return {(False, False): "R0", (True, False): "MX",
            (False, True): "MY", (True, True): "R180"}[(flip_x, flip_y)]


def column(bottom_gap_weights, heights, span):
    """Bottom edges of macros stacked in a column over span, with the free
    height divided among the gap weights (len(heights) + 1 of them)."""
    free = span - sum(heights)
    scale = free / sum(bottom_gap_weights)
    edges, y = [], 0.0
    for gap, height in zip(bottom_gap_weights, heights):
        y += gap * scale
        edges.append(y)
        y += height
    return edges


def plan(args):
    lef = read_lef(args.lef)
    top = json.loads(Path(args.top_stats).read_text())
    lane = json.loads(Path(args.lane_stats).read_text())
    lanes = args.lanes
    placed_lanes = top.get("excluded", {}).get(LANE_MODULE)
    if placed_lanes != lanes:
        sys.exit(f"floorplan: LANES is {lanes}, but the top's netlist has {placed_lanes} {LANE_MODULE} instances")
    big = lef[args.bank_macro]
    small = lef[args.table_macro]
    sram_area = 14 * big["width"] * big["height"] + small["width"] * small["height"]

    core_width, core_height, lane_box = size_top(top["area_um2"], sram_area, lanes, lane["area_um2"])
    lane_width = lane_box["die"][2]
    lane_height = lane_box["die"][3]
    die_width = snap_up(core_width + 2 * DIE_MARGIN, SITE_W)
    die_height = snap_up(core_height + 2 * DIE_MARGIN, ROW_H)
    core_x0 = snap_up((die_width - core_width) / 2, SITE_W)
    core_y0 = snap_up((die_height - core_height) / 2, ROW_H)

    # West to east
    fixed = INGEST_STRIP + 4 * big["width"] + lane_width
    gaps = spread(core_width - fixed, GAP_WEIGHTS, MACRO_GAP)
    def site(x):
        return dbu(core_x0 + snap_down(x - core_x0, SITE_W))

    x_fft_a = site(core_x0 + INGEST_STRIP)
    x_fft_b = site(x_fft_a + big["width"] + gaps["fft_channel"])
    x_frame_c = site(x_fft_b + big["width"] + gaps["fft_to_frame"])
    x_frame_d = site(x_frame_c + big["width"] + gaps["frame_channel"])
    x_lanes = site(x_frame_d + big["width"] + gaps["frame_to_lanes"])

    slots = []

    def add(role, index, x, bottom, macro, data_edge, control_edge):
        slots.append({
            "role": role, "index": index, "x": dbu(x),
            "y": dbu(core_y0 + sram_y(bottom, macro["height"], core_y0)),
            "orient": orientation(macro, data_edge, control_edge),
        })

    # FFT cluster: code spectrum, work and accumulator banks from south to
    # north, with rows 0 and 1 facing on their read edges and rows 1 and 2 on
    # their write edges; the user table sits on top of the east column.
    # Both columns share the rows, so that the two work banks face each other
    # across the engine's channel; the west column's top slot is left to logic.
    h = big["height"]
    fft = column([1.0, 1.5, 1.5, 1.5, 1.0], [h, h, h, small["height"]], core_height)
    for row, role in enumerate(["fft_code", "fft_work", "fft_acc"]):
        data_edge = "north" if row % 2 == 0 else "south"
        add(role, 0, x_fft_a, fft[row], big, data_edge, "east")
        add(role, 1, x_fft_b, fft[row], big, data_edge, "west")
    # The table writes from its south edge, facing the engine's accumulator
    # row, and reads from its north edge, toward the AHB side.
    add("users", 0, x_fft_b, fft[3], small, "north", "west")

    # Frame banks: two columns of four, bank 2r + c in row r, alternate rows
    # mirrored so that rows 0-1 and 2-3 share a read channel and rows 1-2 a
    # write channel; the crossbars lie between the columns.
    frame = column([1.0, 1.5, 1.5, 1.5, 1.0], [h] * 4, core_height)
    for row in range(4):
        data_edge = "north" if row % 2 == 0 else "south"
        add("frame", 2 * row, x_frame_c, frame[row], big, data_edge, "east")
        add("frame", 2 * row + 1, x_frame_d, frame[row], big, data_edge, "west")

    # Lane column, lane 0 at the north
    lane_slots = []
    for index in range(lanes):
        y = core_y0 + core_height - HALO - lane_height - index * (lane_height + LANE_CHANNEL)
        lane_slots.append({"role": "lane", "index": index, "x": dbu(x_lanes),
                           "y": dbu(snap_down(y, 0.005)), "orient": "R0"})

    # Unit regions: the ingest strip at the s_axis pins, the user table's
    # logic around the table, and the AHB slave, registers and crossings at
    # the middle of the north edge. The placer keeps cells of no group out of
    # a region, so a region starts halfway across the channel that it shares
    # with a bank's port edge, to leave that bank's registers room next to
    # its pins. The output strip has none: with one there, the output unit's
    # repair buffers landed west of the lane column, whose channels then
    # overflowed in a first global route.
    core_y1 = core_y0 + core_height
    middle_x = core_x0 + core_width / 2
    middle_y = core_y0 + core_height / 2
    table = next(slot for slot in slots if slot["role"] == "users")
    top_frame = max(slot["y"] for slot in slots if slot["role"] == "frame") + big["height"]
    below_table = max(slot["y"] for slot in slots if slot["role"] == "fft_acc") + big["height"]
    regions = {
        "ingest_strip": [core_x0, middle_y - 250, x_fft_a - HALO, middle_y + 250],
        "user_table": [x_fft_b, (below_table + table["y"]) / 2, x_fft_b + big["width"], core_y1],
        "fabric": [middle_x - 500, (top_frame + core_y1) / 2, middle_x + 500, core_y1],
    }
    regions = {name: [dbu(v) for v in box] for name, box in regions.items()}

    # Keep-outs: the channels between lanes stay free of cells for the wires
    # that cross the lane column, after repair buffers filled their rows
    keepouts = []
    for upper, lower in zip(lane_slots, lane_slots[1:]):
        keepouts.append([dbu(x_lanes - HALO), dbu(lower["y"] + lane_height),
                         dbu(x_lanes + lane_width + HALO), upper["y"]])

    record = {
        "lanes": lanes,
        "utilization": UTILIZATION,
        "halo_um": HALO,
        "lane_channel_um": LANE_CHANNEL,
        "short_row_um": SHORT_ROW,
        "sram_top_grid_um": [SRAM_TOP_GRID, SRAM_TOP_OFFSET],
        "top": {
            "die": [0.0, 0.0, dbu(die_width), dbu(die_height)],
            "core": [dbu(core_x0), dbu(core_y0), dbu(core_x0 + core_width), dbu(core_y0 + core_height)],
            "cell_area_um2": round(top["area_um2"], 1),
            "cells": top["cells"],
            "sram_area_um2": round(sram_area, 1),
            "lane_outline_area_um2": round(lanes * lane_width * lane_height, 1),
            "regions_um": {"ingest_strip": INGEST_STRIP, **{k: round(v, 2) for k, v in gaps.items()}},
            "macros": slots,
            "lanes": lane_slots,
            "unit_regions": regions,
            "keepouts": keepouts,
        },
        "lane": {
            "die": lane_box["die"],
            "core": lane_box["core"],
            "cell_area_um2": round(lane["area_um2"], 1),
            "cells": lane["cells"],
        },
    }
    for level in ("top", "lane"):
        entry = record[level]
        core = entry["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = entry["cell_area_um2"]
        if level == "top":
            used += entry["sram_area_um2"] + entry["lane_outline_area_um2"]
        entry["utilization_pct"] = round(100 * used / core_area, 2)
    record["all_levels_cells"] = top["cells"] + lanes * lane["cells"]

    write_level_files(Path(args.out_top), record["top"], slots + lane_slots, regions, keepouts)
    write_level_files(Path(args.out_lane), record["lane"], [], {}, [])
    (Path(args.out_top) / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")
    (Path(args.out_lane) / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"top die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"{record['top']['utilization_pct']}%")
    print(f"lane die {lane_width:.2f} x {lane_height:.2f} um, {record['lane']['utilization_pct']}%")
    print(f"all levels {record['all_levels_cells']} cells")


def write_level_files(folder, entry, slots, regions, keepouts):
    folder.mkdir(parents=True, exist_ok=True)
    die = " ".join(f"{v:.3f}" for v in entry["die"])
    core = " ".join(f"{v:.3f}" for v in entry["core"])
    (folder / "floorplan.mk").write_text(
        "# Written by flow/floorplan.py\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n")
    lines = ["# Written by flow/floorplan.py: macro slots as role, index, x, y, orientation",
             "set macro_slots {"]
    for slot in slots:
        lines.append(f"  {{{slot['role']} {slot['index']} {slot['x']:.3f} {slot['y']:.3f} {slot['orient']}}}")
    lines.append("}")
    lines.append(f"set macro_halo {HALO}")
    lines.append("# Unit regions as name, x0, y0, x1, y1")
    lines.append("set unit_regions {")
    for name, box in regions.items():
        lines.append("  {" + name + " " + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    lines.append("# Placement keep-outs as x0, y0, x1, y1")
    lines.append("set keepouts {")
    for box in keepouts:
        lines.append("  {" + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    (folder / "macro_slots.tcl").write_text("\n".join(lines) + "\n")


def stats(args):
    lef = read_lef(args.lef)
    result = level_stats(args.netlist, args.top, lef, set(args.exclude))
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"{args.top}: {result['cells']} cells ({result['flops']} flops), {result['area_um2']:.0f} um2, "
          f"{result['scan_area_um2']:.0f} um2 with scan flops")
    for unit, entry in sorted(result["units"].items(), key=lambda item: -item[1]["cells"]):
        print(f"  {unit:24s} {entry['cells']:7d} {entry['area_um2']:11.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    count = commands.add_parser("stats", help="cells of one level, by unit")
    count.add_argument("--netlist", required=True)
    count.add_argument("--top", required=True)
    count.add_argument("--lef", nargs="+", required=True)
    count.add_argument("--exclude", nargs="*", default=[])
    count.add_argument("--out", required=True)
    size = commands.add_parser("plan", help="die, core, macro slots and lane outline")
    size.add_argument("--top-stats", required=True)
    size.add_argument("--lane-stats", required=True)
    size.add_argument("--lanes", type=int, required=True)
    size.add_argument("--lef", nargs="+", required=True)
    size.add_argument("--bank-macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    size.add_argument("--table-macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    size.add_argument("--out-top", required=True)
    size.add_argument("--out-lane", required=True)
    args = parser.parse_args()
    if args.command == "stats":
        stats(args)
    else:
        if not 2 <= args.lanes <= 8:
            sys.exit("floorplan: LANES must lie between 2 and 8")
        plan(args)


if __name__ == "__main__":
    main()
