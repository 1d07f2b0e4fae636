#!/usr/bin/env python3
"""Places of the spare groups on a level's legalized DEF.

Groups are chosen greedily until every cell of the level's own logic has a
complete group within the reach, and each group's cells are packed into the
free sites (fill) nearest to its centre, so that the group stays compact.
"""

import argparse
import collections
import json
import re
import sys

import numpy

PHYSICAL = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__decap_")
FILL = "sky130_fd_sc_hd__fill_"
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)")
FLOPS = re.compile(r"sky130_fd_sc_hd__s?e?df")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def fail(text, code=2):
    print("spare_plan: " + text)
    sys.exit(code)


def read_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, keep_all_nets):
    units = None
    die = None
    rows = []
    regions = []
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match:
                        fail("unparsed row: " + line.strip())
                    name, site, x, y, orient, count_x, count_y, step_x, _ = match.groups()
                    rows.append((int(y), int(x), int(count_x), int(step_x), orient))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("REGIONS"):
                    section = "regions"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = statement
            statement = ""
            if section == "regions":
                numbers = [int(value) for value in re.findall(r"-?\d+", text.split("+")[0])]
                for index in range(0, len(numbers) - 3, 4):
                    regions.append(tuple(numbers[index:index + 4]))
                continue
            if section == "components":
                match = COMPONENT.match(text.replace("\n", " "))
                if not match:
                    fail("unparsed component: " + text.strip()[:120])
                name, master, rest = match.groups()
                placement = PLACEMENT.search(rest)
                if not placement:
                    if "UNPLACED" in rest:
                        fail("unplaced component " + name)
                    fail("unparsed component: " + text.strip()[:120])
                components[unescape(name)] = (master, int(placement.group(2)), int(placement.group(3)),
                                              placement.group(4))
            elif section == "nets":
                head = text.split("+")[0]
                name = head.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                keep = keep_all_nets or "+ USE CLOCK" in text
                nets.append((unescape(name), [(unescape(a), b) for a, b in pins], text if keep else ""))
    if units is None or die is None or not components:
        fail("no units, die area or components in " + path)
    return units, die, rows, components, nets, regions


def port_paths(components, nets, depth):
    """Flops reached from a port through at most depth buffers or inverters,
    the nets on the way, and the clock nets of those flops."""
    by_inst = collections.defaultdict(list)
    for index, (_, pins, _) in enumerate(nets):
        for inst, pin in pins:
            if inst != "PIN":
                by_inst[inst].append(index)
    found = set()
    path_nets = set()
    for index, (_, pins, _) in enumerate(nets):
        if not any(inst == "PIN" for inst, _ in pins):
            continue
        frontier = [index]
        for _ in range(depth + 1):
            following = []
            for net in frontier:
                path_nets.add(net)
                for inst, pin in nets[net][1]:
                    if inst == "PIN" or inst not in components:
                        continue
                    master = components[inst][0]
                    if FLOPS.match(master):
                        if pin != "CLK":
                            found.add(inst)
                    elif BUFFERS.match(master):
                        for other in by_inst[inst]:
                            if other != net and other not in path_nets:
                                following.append(other)
            frontier = following
    clocks = set()
    for index, (_, pins, _) in enumerate(nets):
        if any(inst in found and pin == "CLK" for inst, pin in pins):
            clocks.add(index)
    return found, path_nets, clocks


WIRE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_boxes(text, layers, margin):
    """Boxes of a net's routed wires and vias on the given layers, from its
    NETS statement, widened by margin."""
    boxes = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return boxes
    for piece in re.split(r"\bNEW\b", body[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for match in WIRE_POINT.finditer(piece):
            px, py = match.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", piece.strip().rstrip(";").strip())
        if not points:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if layer in layers:
            boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
        # A via down to met1 or li1 may stand in a segment of the layer above
        if via is not None and via.group(1).upper().startswith(("L1M1", "M1M2")):
            pad = margin + 200
            boxes.append((points[-1][0] - pad, points[-1][1] - pad, points[-1][0] + pad, points[-1][1] + pad))
    return boxes


class Rows:
    """Free sites of each row, as the fill cells hold them."""

    def __init__(self, rows, components, sizes, units, site_width):
        self.site = site_width
        self.rows = {}
        for y, x, count, step, orient in rows:
            self.rows.setdefault(y, []).append((x, x + count * step, orient))
        self.height = None
        free = collections.defaultdict(list)
        for name, (master, x, y, orient) in components.items():
            if master.startswith(FILL):
                width = round(sizes[master][0] * units)
                free[y].append([x, x + width])
                if self.height is None:
                    self.height = round(sizes[master][1] * units)
        self.free = {}
        for y, spans in free.items():
            spans.sort()
            merged = []
            for start, end in spans:
                if merged and start == merged[-1][1]:
                    merged[-1][1] = end
                else:
                    merged.append([start, end])
            self.free[y] = merged
        self.ys = numpy.array(sorted(self.free))

    def orient(self, x, y):
        for start, end, orient in self.rows.get(y, []):
            if start <= x < end:
                return orient
        return None

    def free_area(self, bins, size):
        for y, spans in self.free.items():
            for start, end in spans:
                key = (start // size, y // size)
                bins[key] = bins.get(key, 0) + (end - start)

    def take(self, y, start, end):
        spans = self.free[y]
        for index, (span_start, span_end) in enumerate(spans):
            if span_start <= start and end <= span_end:
                pieces = []
                if span_start < start:
                    pieces.append([span_start, start])
                if end < span_end:
                    pieces.append([end, span_end])
                spans[index:index + 1] = pieces
                return
        raise ValueError("site not free")

    def give(self, y, start, end):
        """Gives back a stretch that take() took"""
        spans = self.free[y]
        spans.append([start, end])
        spans.sort()
        merged = [spans[0]]
        for span in spans[1:]:
            if span[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], span[1])
            else:
                merged.append(span)
        spans[:] = merged

    def nearest(self, x, y, width, pad, blocked, limit, regions=(), slide=False):
        """Left edge and row of the free place nearest to (x, y) for a cell.

        blocked: keep-out boxes by the rows that they touch. With slide, a
        free stretch whose place nearest to x is blocked is tried at the
        edges of its keep-outs too.
        """
        best = None
        need = width + 2 * pad
        lower = numpy.searchsorted(self.ys, y - limit)
        upper = numpy.searchsorted(self.ys, y + limit, side="right")
        for row_y in self.ys[lower:upper]:
            row_y = int(row_y)
            dy = abs(row_y - y)
            if best is not None and dy >= best[0]:
                continue
            for start, end in self.free[row_y]:
                if end - start < need:
                    continue
                wanted = [x - width // 2]
                if slide:
                    for box in blocked.get(row_y, ()):
                        if box[0] < end and box[2] > start:
                            wanted.extend((box[2] + self.site, box[0] - width - self.site))
                for want in wanted:
                    left = min(max(want, start + pad), end - pad - width)
                    left = start + pad + ((left - start - pad) // self.site) * self.site
                    if left + width + pad > end:
                        continue
                    distance = abs(left + width // 2 - x) + dy
                    if best is not None and distance >= best[0]:
                        continue
                    if any(left < box[2] and left + width > box[0] and row_y < box[3] and
                           row_y + self.height > box[1] for box in blocked.get(row_y, ())):
                        continue
                    # A cell lies wholly inside a placement region or wholly out
                    if any(left < box[2] and left + width > box[0] and row_y < box[3] and row_y + self.height > box[1]
                           and not (box[0] <= left and left + width <= box[2] and box[1] <= row_y and
                                    row_y + self.height <= box[3]) for box in regions):
                        continue
                    best = (distance, left, row_y)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the kit's merged cell LEF")
    parser.add_argument("--mix", required=True, help="comma list of the group's masters")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--reach-um", type=float, default=150.0)
    parser.add_argument("--margin-um", type=float, default=2.0,
                        help="kept below the reach for each placed member")
    parser.add_argument("--estimate-um", type=float, default=130.0,
                        help="reach of a candidate centre in the greedy choice")
    parser.add_argument("--bin-um", type=float, default=40.0)
    parser.add_argument("--port-keepout-um", type=float, default=0.0,
                        help="keep spares this far off the port registers, in their rows")
    parser.add_argument("--first-group", type=int, default=0)
    parser.add_argument("--out", required=True, help="JSON of the groups")
    parser.add_argument("--cells", required=True, help="one cell a line, for the layout script")
    parser.add_argument("--protected", help="nets of the port paths, which no spare may touch")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    mix = [name.strip() for name in args.mix.split(",") if name.strip()]
    for master in mix:
        if master not in sizes:
            fail("no cell " + master + " in " + args.lef)
    if args.tie not in mix:
        fail("the tie cell must be in the mix")

    units, die, rows, components, nets, regions = read_def(args.def_path, args.port_keepout_um > 0)
    site = round(0.46 * units)
    free = Rows(rows, components, sizes, units, site)
    reach = round((args.reach_um - args.margin_um) * units)

    own = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sky130_fd_sc_hd__") and not master.startswith(PHYSICAL) \
                and not name.startswith("spare_"):
            own.append((x, y))
    if not own:
        fail("no cells of own logic in " + args.def_path)
    cells = numpy.array(own, dtype=numpy.int64)

    blocked = []
    keepout_count = 0
    protected = []
    if args.port_keepout_um > 0:
        margin = round(args.port_keepout_um * units)
        registers, path_nets, clocks = port_paths(components, nets, 2)
        for name in registers:
            master, x, y, orient = components[name]
            width = round(sizes[master][0] * units)
            blocked.append((x - margin, y, x + width + margin, y + free.height))
            keepout_count += 1

        # No spare goes under the wires of a port path, whose nets must
        # keep their routing, and no spare flip-flop joins the clock of a
        # port register
        wire_margin = round(0.5 * units)
        for index in path_nets | clocks:
            blocked.extend(wire_boxes(nets[index][2], ("li1", "met1"), wire_margin))
        protected = sorted({nets[index][0] for index in path_nets | clocks})
    port_boxes = len(blocked)

    # No spare goes under a clock net's li1 or met1, so that no net of a
    # tree is routed again but the leaf nets that take spare flip-flops
    clock_margin = round(0.3 * units)
    clock_nets = 0
    for name, pins, text in nets:
        if "+ USE CLOCK" in text:
            blocked.extend(wire_boxes(text, ("li1", "met1"), clock_margin))
            clock_nets += 1
    clock_boxes = len(blocked) - port_boxes
    by_row = collections.defaultdict(list)
    for box in blocked:
        for row_y in free.ys[numpy.searchsorted(free.ys, box[1] - free.height, side="right"):
                             numpy.searchsorted(free.ys, box[3], side="left")]:
            by_row[int(row_y)].append(box)

    # Candidate centres: bins with room for a group
    group_width = sum(round(sizes[master][0] * units) for master in mix) + 2 * site
    bin_size = round(args.bin_um * units)
    bins = {}
    free.free_area(bins, bin_size)
    candidates = numpy.array([((bx + 0.5) * bin_size, (by + 0.5) * bin_size)
                              for (bx, by), width in bins.items() if width >= 1.5 * group_width], dtype=numpy.int64)
    if len(candidates) == 0:
        fail("no free room for a group")
    estimate = round(args.estimate_um * units)

    order = sorted(mix, key=lambda master: -sizes[master][0])

    def place_group(rows_free, centre_x, centre_y, limit, slide):
        """The group's members nearest the centre, or None"""
        members = []
        taken = []
        for master in order:
            width = round(sizes[master][0] * units)
            pad = site if master == args.tie else 0
            place = rows_free.nearest(centre_x, centre_y, width, pad, by_row, limit, regions, slide=slide)
            orient = None if place is None else rows_free.orient(place[1], place[2])
            if orient is None:
                for row_y, start, end in taken:
                    rows_free.give(row_y, start, end)
                return None
            distance, left, row_y = place
            rows_free.take(row_y, left - pad, left + width + pad)
            taken.append((row_y, left - pad, left + width + pad))
            members.append((master, left, row_y, orient))
        return members

    def plan(seeds):
        """Groups centred on the seed cells first, then the greedy choice,
        then a group centred on each cell left over"""
        rows_free = Rows(rows, components, sizes, units, site)
        covered = numpy.zeros(len(cells), dtype=bool)
        alive = numpy.ones(len(candidates), dtype=bool)
        groups = []
        centred = 0

        def add(members, centre_x, centre_y):
            """Keeps a group that covers a cell not yet covered, and gives
            back the sites of one that covers none"""
            worst = numpy.zeros(len(cells), dtype=numpy.int64)
            for _, x, y, _ in members:
                worst = numpy.maximum(worst, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
            newly = (~covered) & (worst <= reach)
            if not newly.any():
                for master, left, row_y, _ in members:
                    pad = site if master == args.tie else 0
                    rows_free.give(row_y, left - pad, left + round(sizes[master][0] * units) + pad)
                return False
            covered[newly] = True
            index = args.first_group + len(groups)
            groups.append({"group": index, "centre": [centre_x, centre_y], "covers": int(newly.sum()),
                           "cells": [{"name": "spare_%d_%s" % (index, master.replace("sky130_fd_sc_hd__", "")),
                                      "master": master, "x": x, "y": y, "orient": orient}
                                     for master, x, y, orient in members]})
            return True

        def centred_on(indices):
            count = 0
            for cell_index in indices:
                if covered[cell_index]:
                    continue
                centre_x, centre_y = (int(value) for value in cells[cell_index])
                members = place_group(rows_free, centre_x, centre_y, reach, True)
                if members is not None and add(members, centre_x, centre_y):
                    count += 1
            return count

        centred += centred_on(seeds)
        while not covered.all():
            remaining = cells[~covered]
            scores = numpy.zeros(len(candidates), dtype=numpy.int64)
            for start in range(0, len(candidates), 256):
                part = candidates[start:start + 256]
                distance = numpy.abs(part[:, None, 0] - remaining[None, :, 0]) + \
                    numpy.abs(part[:, None, 1] - remaining[None, :, 1])
                scores[start:start + 256] = (distance <= estimate).sum(axis=1)
            scores[~alive] = -1
            best = int(numpy.argmax(scores))
            if scores[best] <= 0:
                break
            alive[best] = False
            centre_x, centre_y = (int(value) for value in candidates[best])
            members = place_group(rows_free, centre_x, centre_y, 40 * units, False)
            if members is not None:
                add(members, centre_x, centre_y)
        centred += centred_on(numpy.flatnonzero(~covered))
        return groups, covered, centred

    # Cells at the edge of the free room or among keep-outs can be left
    # over once the greedy choice has used the room around them. The plan
    # is then made again with groups centred on those cells first.
    groups, covered, centred = plan([])
    if not covered.all():
        again = plan(numpy.flatnonzero(~covered))
        if (~again[1]).sum() < (~covered).sum():
            groups, covered, centred = again
    fallback = centred

    uncovered = int((~covered).sum())
    with open(args.out, "w") as handle:
        json.dump({"def": args.def_path, "units": units, "mix": mix, "reach_um": args.reach_um,
                   "margin_um": args.margin_um, "port_keepouts": keepout_count,
                   "own_cells": len(cells), "uncovered": uncovered, "groups": groups}, handle, indent=1)
    if args.protected:
        with open(args.protected, "w") as handle:
            for name in protected:
                handle.write(name + "\n")
    with open(args.cells, "w") as handle:
        for group in groups:
            for cell in group["cells"]:
                handle.write("%d %s %s %d %d %s\n" % (group["group"], cell["name"], cell["master"],
                                                        cell["x"], cell["y"], cell["orient"]))
    print("spare_plan: %d groups (%d cells) over %d cells of own logic, %d port keep-outs, %d port wire keep-outs, "
          "%d clock wire keep-outs on %d clock nets, %d protected nets, %d groups centred on a cell left over, "
          "%d not covered"
          % (len(groups), len(groups) * len(mix), len(cells), keepout_count, port_boxes - keepout_count,
             clock_boxes, clock_nets, len(protected), fallback, uncovered))
    if uncovered:
        sys.exit(1)


if __name__ == "__main__":
    main()
