#!/usr/bin/env python3
"""Mask changes between two GDS files of one top cell, layer by layer."""

import argparse
import json
import math
import multiprocessing
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

import klayout.db as kdb

# sky130 drawing, pin and label layers
SKY130_LAYERS = {
    (64, 20): "nwell.drawing",
    (64, 16): "nwell.pin",
    (64, 5): "nwell.label",
    (64, 18): "dnwell.drawing",
    (64, 44): "pwell.drawing",
    (64, 59): "pwell.label",
    (122, 16): "pwell.pin",
    (65, 20): "diff.drawing",
    (65, 16): "diff.pin",
    (65, 6): "diff.label",
    (65, 44): "tap.drawing",
    (65, 5): "tap.label",
    (66, 20): "poly.drawing",
    (66, 16): "poly.pin",
    (66, 5): "poly.label",
    (66, 44): "licon1.drawing",
    (67, 20): "li1.drawing",
    (67, 16): "li1.pin",
    (67, 5): "li1.label",
    (67, 44): "mcon.drawing",
    (68, 20): "met1.drawing",
    (68, 16): "met1.pin",
    (68, 5): "met1.label",
    (68, 44): "via.drawing",
    (69, 20): "met2.drawing",
    (69, 16): "met2.pin",
    (69, 5): "met2.label",
    (69, 44): "via2.drawing",
    (70, 20): "met3.drawing",
    (70, 16): "met3.pin",
    (70, 5): "met3.label",
    (70, 44): "via3.drawing",
    (71, 20): "met4.drawing",
    (71, 16): "met4.pin",
    (71, 5): "met4.label",
    (71, 44): "via4.drawing",
    (72, 20): "met5.drawing",
    (72, 16): "met5.pin",
    (72, 5): "met5.label",
    (78, 44): "hvtp.drawing",
    (93, 44): "nsdm.drawing",
    (94, 20): "psdm.drawing",
    (95, 20): "npc.drawing",
    (81, 4): "areaid.standardc",
    (235, 4): "prBoundary.boundary",
}

OUTPUTS = ("mask_diff.json", "mask_diff.rst")


class DiffError(Exception):
    pass


# Layer names
def read_layer_names(path):
    path = Path(path)
    if not path.is_file():
        raise DiffError(f"layer map {path} not found")
    names = {}
    if path.suffix == ".lyp":
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise DiffError(f"layer map {path} can't be read: {error}")
        for entry in root.iter("properties"):
            source = (entry.findtext("source") or "").split("@")[0].strip()
            name = (entry.findtext("name") or "").split(" - ")[0].strip()
            if "/" not in source or not name:
                continue
            names[parse_pair(source, path)] = name
        if not names:
            raise DiffError(f"layer map {path} names no layer")
        return names
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) not in (2, 3):
            raise DiffError(f"{path}:{number}: expected NAME LAYER/DATATYPE or NAME LAYER DATATYPE,"
                            f" got '{line.strip()}'")
        names[parse_pair("/".join(fields[1:]), path, number)] = fields[0]
    return names


def parse_pair(text, path, number=None):
    where = f"{path}:{number}" if number else str(path)
    try:
        layer, datatype = (int(field) for field in text.split("/"))
    except ValueError:
        raise DiffError(f"{where}: '{text}' is not LAYER/DATATYPE")
    return layer, datatype


# Input files
class Side:
    def __init__(self, label, path, top):
        self.path = Path(path)
        if not self.path.is_file():
            raise DiffError(f"{label} GDS {path} not found")
        try:
            with open(self.path, "rb") as stream:
                stream.read(1)
        except OSError as error:
            raise DiffError(f"{label} GDS {path} can't be opened: {error}")

        self.layout = kdb.Layout()
        try:
            self.layout.read(str(self.path))
        except RuntimeError as error:
            raise DiffError(f"{label} GDS {path} can't be read: {error}")

        self.top = self.layout.cell(top)
        if self.top is None:
            tops = ", ".join(cell.name for cell in self.layout.top_cells())
            raise DiffError(f"{label} GDS {path} has no cell {top} (top cells: {tops})")

        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {self.names[index]: self.layout.cell(index) for index in self.top.called_cells()}
        self.cells[top] = self.top
        ghosts = sorted(name for name, cell in self.cells.items() if cell.is_ghost_cell())
        if ghosts:
            raise DiffError(f"{label} GDS {path} places cells that it does not define: "
                            f"{', '.join(ghosts[:10])}")

        self.pairs = set()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise DiffError(f"{label} GDS {path} has a layer without a number: {info}")
            self.pairs.add((info.layer, info.datatype))

    def layer(self, pair):
        return self.layout.find_layer(*pair)


def instance_key(instance, names):
    complex_trans = instance.is_complex()
    trans = instance.cplx_trans.to_s() if complex_trans else instance.trans.to_s()
    if instance.is_regular_array():
        return (names[instance.cell_index], complex_trans, trans,
                str(instance.a), str(instance.b), instance.na, instance.nb)
    return names[instance.cell_index], complex_trans, trans


# Instance matching
class CellPair:
    """One cell name in both files: instances matched by master and placement."""

    def __init__(self, name, base, revised):
        self.name = name
        self.base_cell = base.cells[name]
        self.revised_cell = revised.cells[name]

        base_table = defaultdict(list)
        for instance in self.base_cell.each_inst():
            base_table[instance_key(instance, base.names)].append(instance)
        revised_table = defaultdict(list)
        for instance in self.revised_cell.each_inst():
            revised_table[instance_key(instance, revised.names)].append(instance)

        self.matched = defaultdict(list)
        base_only = []
        revised_only = []
        base_flat = []
        revised_flat = []
        for key, base_instances in base_table.items():
            revised_instances = revised_table.get(key, [])
            count = min(len(base_instances), len(revised_instances))
            if count < len(base_instances):
                base_only += base_instances[count:]
            if not count:
                continue

            # A window moved by a rotation off 90 degrees or a magnification
            # would have rounded edges, so such placements are flattened on
            # both sides instead
            if key[1]:
                base_flat += base_instances[:count]
                revised_flat += revised_instances[:count]
            else:
                self.matched[key[0]] += base_instances[:count]
        for key, revised_instances in revised_table.items():
            count = len(base_table.get(key, []))
            if count < len(revised_instances):
                revised_only += revised_instances[count:]

        self.matched_count = sum(len(instances) for instances in self.matched.values())
        self.flattened_count = len(base_flat)
        self.base_only = len(base_only)
        self.revised_only = len(revised_only)

        # Unmatched instances are placed in a new cell of their own layout, so
        # that klayout flattens them in one pass
        self.base_extra = self.gather(base, base_only + base_flat)
        self.revised_extra = self.gather(revised, revised_only + revised_flat)

    def gather(self, side, instances):
        if not instances:
            return None
        cell = side.layout.create_cell(side.layout.unique_cell_name(f"{self.name}$mask_diff"))
        for instance in instances:
            cell.insert(instance.cell_inst)
        return cell


# Per-layer comparison
STATE = {}


def own_region(cell, index):
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.shapes(index))


def own_texts(cell, index):
    texts = Counter()
    if index is None:
        return texts
    for shape in cell.shapes(index).each(kdb.Shapes.STexts):
        text = shape.text
        texts[(text.string, text.x, text.y)] += 1
    return texts


def flat_region(side, cell, index, window=None):
    if cell is None or index is None:
        return kdb.Region()
    if window is None:
        return kdb.Region(kdb.RecursiveShapeIterator(side.layout, cell, index))
    return kdb.Region(kdb.RecursiveShapeIterator(side.layout, cell, index, window, False))


def flat_texts(side, cell, index):
    texts = Counter()
    if cell is None or index is None:
        return texts
    shapes = kdb.RecursiveShapeIterator(side.layout, cell, index)
    shapes.shape_flags = kdb.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def cancel(base_texts, revised_texts):
    common = base_texts & revised_texts
    return base_texts - common, revised_texts - common


def moved_texts(texts, trans):
    moved = Counter()
    for (string, x, y), count in texts.items():
        point = trans * kdb.Point(x, y)
        moved[(string, point.x, point.y)] += count
    return moved


def compare_layer(pair):
    base = STATE["base"]
    revised = STATE["revised"]
    cell_pairs = STATE["cell_pairs"]
    base_index = base.layer(pair)
    revised_index = revised.layer(pair)
    differing = set()
    memo = {}

    # The window of a cell pair holds every point where the flattened cells
    # can differ on this layer. Outside it both are built of the same cells at
    # the same places. Texts are carried as the part of each side's texts
    # that the other side does not hold.
    def window_of(name):
        if name in memo:
            return memo[name]
        cells = cell_pairs[name]
        window = own_region(cells.base_cell, base_index) ^ own_region(cells.revised_cell, revised_index)
        base_texts, revised_texts = cancel(own_texts(cells.base_cell, base_index),
                                           own_texts(cells.revised_cell, revised_index))
        if not window.is_empty() or base_texts or revised_texts:
            differing.add(name)

        window += flat_region(base, cells.base_extra, base_index)
        window += flat_region(revised, cells.revised_extra, revised_index)
        base_texts += flat_texts(base, cells.base_extra, base_index)
        revised_texts += flat_texts(revised, cells.revised_extra, revised_index)

        for child, instances in cells.matched.items():
            child_window, child_base_texts, child_revised_texts = window_of(child)
            if child_window.is_empty() and not child_base_texts and not child_revised_texts:
                continue
            for instance in instances:
                for trans in instance.cell_inst.each_cplx_trans():
                    window += child_window.transformed(trans)
                    base_texts += moved_texts(child_base_texts, trans)
                    revised_texts += moved_texts(child_revised_texts, trans)

        base_texts, revised_texts = cancel(base_texts, revised_texts)
        memo[name] = (window.merged(), base_texts, revised_texts)
        return memo[name]

    top = STATE["top"]
    window, base_texts, revised_texts = window_of(top)

    # Exact XOR of both flattened tops inside the window. Edges off 45 degrees
    # that the window cuts are snapped to the grid, as in any boolean.
    if window.is_empty():
        xor = kdb.Region()
    else:
        base_flat = flat_region(base, base.top, base_index, window) & window
        revised_flat = flat_region(revised, revised.top, revised_index, window) & window
        xor = base_flat ^ revised_flat

    present = any(index is not None and not side.top.bbox(index).empty()
                  for side, index in ((base, base_index), (revised, revised_index)))
    area = xor.area()
    text_changes = sum(base_texts.values()) + sum(revised_texts.values())
    if area or text_changes:
        status = "changed"
    else:
        status = "unchanged" if present else "empty"

    box = xor.bbox()
    return {
        "pair": pair,
        "status": status,
        "xor_area_dbu2": area,
        "bbox_dbu": None if box.empty() else [box.left, box.bottom, box.right, box.top],
        "window_area_dbu2": window.area(),
        "texts_removed": sum(base_texts.values()),
        "texts_added": sum(revised_texts.values()),
        "differing_cells": sorted(differing - {top}),
    }


# Report
def decimals(dbu):
    return max(0, round(-math.log10(dbu)))


def layer_label(pair):
    return f"{pair[0]}/{pair[1]}"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(report, out_dir):
    length_digits = decimals(report["dbu_um"])
    area_digits = 2 * length_digits
    layers = report["layers"]
    changed = [layer for layer in layers if layer["status"] == "changed"]
    unchanged = [layer for layer in layers if layer["status"] == "unchanged"]
    empty = [layer for layer in layers if layer["status"] == "empty"]
    instances = report["top_instances"]

    def named(layer):
        label = layer_label((layer["layer"], layer["datatype"]))
        return f"{label} ({layer['name']})" if layer["name"] else label

    lines = [
        f"Of the {len(layers)} layers of {report['top']}, {len(changed)} changed"
        f" from {report['base']} to {report['revised']}.",
        "",
    ]
    if changed:
        rows = []
        for layer in changed:
            box = layer["bbox_um"]
            rows.append([
                layer_label((layer["layer"], layer["datatype"])),
                layer["name"] or "-",
                f"{layer['xor_area_um2']:.{area_digits}f}",
                "-" if box is None else
                f"({box[0]:.{length_digits}f}, {box[1]:.{length_digits}f}) to "
                f"({box[2]:.{length_digits}f}, {box[3]:.{length_digits}f})",
                layer["texts_removed"],
                layer["texts_added"],
            ])
        lines += simple_table(["Layer", "Name", "XOR area (um2)", "Change box (um)",
                               "Texts removed", "Texts added"], rows)
        lines.append("")
    else:
        lines += ["No layer changed.", ""]

    if unchanged:
        lines += [f"Unchanged layers: {', '.join(named(layer) for layer in unchanged)}.", ""]
    if empty:
        lines += [f"Layers with no shapes under the top cell in either file: "
                  f"{', '.join(named(layer) for layer in empty)}.", ""]

    lines.append(
        f"The top cell places {instances['matched']} instances at the same places in both files,"
        f" {instances['base_only']} only in the base and {instances['revised_only']}"
        " only in the revised file.")
    if instances["matched_flattened"]:
        lines.append(
            f"Of those in both, {instances['matched_flattened']} are rotated off 90 degrees or magnified"
            " and were compared flattened.")
    if report["differing_cells"]:
        lines.append(
            "Cells of both files whose own content differs, compared flattened wherever they are placed: "
            f"{', '.join(report['differing_cells'])}.")
    for side in ("base", "revised"):
        only = report[f"cells_{side}_only"]
        if only:
            listed = ", ".join(only[:20]) + (f" and {len(only) - 20} more" if len(only) > 20 else "")
            lines.append(f"Cells only in the {side} file ({len(only)}): {listed}.")
    lines.append("")

    (out_dir / "mask_diff.rst").write_text("\n".join(lines))
    (out_dir / "mask_diff.json").write_text(json.dumps(report, indent=2) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--revised", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True, help="folder for mask_diff.json and mask_diff.rst")
    parser.add_argument("--threads", type=int, default=4, help="worker processes (default 4)")
    parser.add_argument("--names", help="layer names, a klayout .lyp file or lines of NAME LAYER/DATATYPE")
    args = parser.parse_args()

    start = time.time()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out_dir / name).unlink(missing_ok=True)

    try:
        if args.threads < 1:
            raise DiffError("--threads must be at least 1")
        names = dict(SKY130_LAYERS)
        if args.names:
            names.update(read_layer_names(args.names))

        base = Side("base", args.base, args.top)
        revised = Side("revised", args.revised, args.top)
        if abs(base.layout.dbu - revised.layout.dbu) > 1e-12:
            raise DiffError(f"database units differ: {base.layout.dbu} um in the base, "
                            f"{revised.layout.dbu} um in the revised file")
        read_seconds = time.time() - start

        shared = sorted(set(base.cells) & set(revised.cells))
        cell_pairs = {name: CellPair(name, base, revised) for name in shared}
        base.layout.update()
        revised.layout.update()
        match_seconds = time.time() - start - read_seconds

        STATE.update(base=base, revised=revised, cell_pairs=cell_pairs, top=args.top)
        pairs = sorted(base.pairs | revised.pairs)
        if not pairs:
            raise DiffError("neither file has a layer")

        # Busy layers first, so that the slowest one does not start last
        def load(pair):
            return sum(side.top.shapes(index).size() for side in (base, revised)
                       for index in [side.layer(pair)] if index is not None)

        # Workers are forked after the setup, so that they share both layouts.
        # A worker that dies (out of memory) breaks the pool and fails the run.
        results = {}
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(min(args.threads, len(pairs)), mp_context=context) as pool:
            for result in pool.map(compare_layer, sorted(pairs, key=load, reverse=True)):
                results[result["pair"]] = result
        missing = [layer_label(pair) for pair in pairs if pair not in results]
        if missing:
            raise DiffError(f"no result for layers {', '.join(missing)}")
    except BrokenProcessPool:
        print("mask_diff: FAILED: a worker process died (out of memory?) before its layer was compared",
              file=sys.stderr)
        return 2
    except (DiffError, RuntimeError) as error:
        print(f"mask_diff: FAILED: {error}", file=sys.stderr)
        return 2

    dbu = base.layout.dbu
    length_digits = decimals(dbu)
    layers = []
    differing = set()
    for pair in pairs:
        result = results[pair]
        box = result["bbox_dbu"]
        differing.update(result["differing_cells"])
        layers.append({
            "layer": pair[0],
            "datatype": pair[1],
            "name": names.get(pair),
            "status": result["status"],
            "xor_area_um2": round(result["xor_area_dbu2"] * dbu * dbu, 2 * length_digits),
            "xor_area_dbu2": result["xor_area_dbu2"],
            "bbox_um": None if box is None else [round(value * dbu, length_digits) for value in box],
            "texts_removed": result["texts_removed"],
            "texts_added": result["texts_added"],
            "compared_area_um2": round(result["window_area_dbu2"] * dbu * dbu, 2 * length_digits),
        })
    for name, cells in cell_pairs.items():
        if name != args.top and (cells.base_only or cells.revised_only):
            differing.add(name)

    top_cells = cell_pairs[args.top]
    report = {
        "top": args.top,
        "base": str(base.path),
        "revised": str(revised.path),
        "dbu_um": round(dbu, 12),
        "threads": args.threads,
        "seconds": round(time.time() - start, 1),
        "seconds_read": round(read_seconds, 1),
        "seconds_match": round(match_seconds, 1),
        "summary": {status: sum(1 for layer in layers if layer["status"] == status)
                    for status in ("changed", "unchanged", "empty")},
        "top_instances": {
            "matched": top_cells.matched_count + top_cells.flattened_count,
            "matched_flattened": top_cells.flattened_count,
            "base_only": top_cells.base_only,
            "revised_only": top_cells.revised_only,
        },
        "differing_cells": sorted(differing),
        "cells_base_only": sorted(set(base.cells) - set(revised.cells)),
        "cells_revised_only": sorted(set(revised.cells) - set(base.cells)),
        "layers": layers,
    }
    print(write_report(report, out_dir))
    print(f"mask_diff: {report['summary']['changed']} layers changed, {report['seconds']} s "
          f"(read {report['seconds_read']} s, instance matching {report['seconds_match']} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
