#!/usr/bin/env python3
"""Pin table of a level's layout from its DEF, and the check that two layouts place their pins alike."""

import argparse
import sys
from decimal import Decimal
from pathlib import Path

EDGES = ["north", "east", "south", "west"]
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


# DEF reading

def transform(orient, x, y):
    """A shape's corner turned by the pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in turns:
        raise DefError(f"unknown orientation {orient}")
    return turns[orient]


def parse_pin(tokens, where):
    """One pin statement, from its '-' to its ';', as name, direction, use and ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: a pin must begin with '-': {' '.join(tokens[:4])}")
    pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise DefError(f"{where}: pin {pin['name']} ends early")
        words = tokens[index:index + count]
        index += count
        return words

    def point():
        words = take(4)
        if words[0] != "(" or words[3] != ")":
            raise DefError(f"{where}: pin {pin['name']}: not a point: {' '.join(words)}")
        return int(words[1]), int(words[2])

    while index < len(tokens):
        if take(1)[0] != "+":
            raise DefError(f"{where}: pin {pin['name']}: unread word {tokens[index - 1]}")
        keyword = take(1)[0]
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = take(1)[0]
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            port["shapes"].append((layer, point(), point()))
        elif keyword in PLACEMENTS:
            if port is None:
                raise DefError(f"{where}: pin {pin['name']} is placed before any shape")
            port["place"] = (point(), take(1)[0])
        else:
            raise DefError(f"{where}: pin {pin['name']}: unread keyword {keyword}")

    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"{where}: pin {pin['name']} has a port without shapes")
        if port["place"] is None:
            raise DefError(f"{where}: pin {pin['name']} is not placed")
    if not pin["ports"]:
        raise DefError(f"{where}: pin {pin['name']} has no shapes")
    return pin


def read_def(path):
    design = None
    units = None
    die = None
    pins = None
    count = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise DefError(f"{path}:{number}: the die is not a rectangle")
                die = tuple(numbers)
            elif words[0] == "PINS":
                count = int(words[1])
                pins = read_pins(handle, path, number)
                break
    if design is None or units is None or die is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    if pins is None:
        raise DefError(f"{path}: no PINS section")
    if len(pins) != count:
        raise DefError(f"{path}: PINS says {count} but holds {len(pins)}")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins}


def read_pins(handle, path, start):
    pins = []
    tokens = []
    for number, line in enumerate(handle, start + 1):
        words = line.split()
        if words[:2] == ["END", "PINS"]:
            if tokens:
                raise DefError(f"{path}:{number}: pin statement without ';'")
            return pins
        for word in words:
            if word == ";":
                pins.append(parse_pin(tokens, f"{path}:{number}"))
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                pins.append(parse_pin(tokens, f"{path}:{number}"))
                tokens = []
            else:
                tokens.append(word)
    raise DefError(f"{path}: no END PINS")


# Rows of the table

def edges_touched(die, box):
    x0, y0, x1, y1 = box
    touched = set()
    if x0 == die[0]:
        touched.add("west")
    if x1 == die[2]:
        touched.add("east")
    if y0 == die[1]:
        touched.add("south")
    if y1 == die[3]:
        touched.add("north")
    return touched


def pin_rows(layout):
    """One row for each pin shape on the die's edge, with centres in twice the DEF unit."""
    die = layout["die"]
    rows = []
    for pin in layout["pins"]:
        shapes = []
        spans = []
        for port in pin["ports"]:
            (px, py), orient = port["place"]
            for layer, (ax, ay), (bx, by) in port["shapes"]:
                ax, ay = transform(orient, ax, ay)
                bx, by = transform(orient, bx, by)
                box = (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))
                touched = edges_touched(die, box)
                if len(touched) == 1:
                    shapes.append((touched.pop(), layer, box))
                elif touched in ({"north", "south"}, {"east", "west"}):
                    spans.append((touched, layer, box))
                elif not touched:
                    raise DefError(f"pin {pin['name']}: shape {box} on {layer} is off the die's edge")
                else:
                    raise DefError(f"pin {pin['name']}: shape {box} on {layer} touches {sorted(touched)}")

        # A supply stripe that runs from one edge to the other is left out
        # where the pin has a shape at each of its ends.
        for touched, layer, box in spans:
            low, high = (0, 2) if "north" in touched else (1, 3)
            for edge in touched:
                ends = [end for side, end_layer, end in shapes
                        if side == edge and end_layer == layer and end[low] < box[high] and box[low] < end[high]]
                if not ends:
                    raise DefError(f"pin {pin['name']}: stripe {box} on {layer} has no end shape on the {edge} edge")

        for edge, layer, box in shapes:
            rows.append({
                "name": pin["name"], "direction": pin["direction"].lower(), "use": pin["use"].lower(),
                "edge": edge, "layer": layer, "x2": box[0] + box[2], "y2": box[1] + box[3],
            })

    for edge in EDGES:
        along = "x2" if edge in ("north", "south") else "y2"
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[along], row["name"], row["layer"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    return sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["order"]))


def microns(doubled, units):
    value = Decimal(doubled) / (2 * units)
    text = format(value.normalize(), "f")
    whole, _, fraction = text.partition(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


# Output

def rst_table(header, lines):
    widths = [max(len(item) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def write_table(layout, rows, database, source, included=False):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    signal = {row["name"] for row in rows if row["use"] not in ("power", "ground")}
    supply = {row["name"] for row in rows if row["use"] in ("power", "ground")}
    title = f"Pins of {layout['design']}"

    # A table that another document includes sits two heading levels down,
    # below that document's own sections
    heading_marks = "-~" if included else "=="
    out = [
        f".. Generated by scripts/pin_table.py from the database {database} ({source or layout['path']}); do not edit.",
        "",
    ]
    if not included:
        out.append("=" * len(title))
    out += [
        title,
        heading_marks[0] * len(title),
        "",
        f"The die is {microns(2 * (x1 - x0), units)} x {microns(2 * (y1 - y0), units)} um, with "
        f"{len(signal)} signal pins and {len(supply)} supply pins in {len(rows)} shapes on its edges. "
        "Positions are of each shape's centre, in um from the die's origin. Along the north and south "
        "edges the order counts from the west end, and along the east and west edges from the south end.",
    ]
    for edge in EDGES:
        lines = [[f"``{row['name']}``", row["direction"], row["edge"], str(row["order"]), row["layer"],
                  microns(row["x2"], units), microns(row["y2"], units)]
                 for row in rows if row["edge"] == edge]
        if not lines:
            continue
        heading = edge.capitalize()
        out += ["", heading, heading_marks[1] * len(heading), ""]
        out += rst_table(["name", "direction", "edge", "order", "layer", "x (um)", "y (um)"], lines)
    return "\n".join(out) + "\n"


# Comparison

def plant_fault(rows):
    """Two neighbouring signal pins of the first edge that has them swap their names."""
    for edge in EDGES:
        signals = [row for row in rows if row["edge"] == edge and row["use"] not in ("power", "ground")]
        if len(signals) >= 2:
            first, second = signals[0], signals[1]
            for key in ("name", "direction"):
                first[key], second[key] = second[key], first[key]
            print(f"pin_table: planted fault, {first['name']} and {second['name']} swapped on the {edge} edge")
            return
    raise DefError("no edge has two signal pins to swap")


def compare(layout, rows, other, other_rows, limit=20):
    differences = []
    if layout["units"] != other["units"]:
        differences.append(f"DEF units {layout['units']} against {other['units']}")
    if layout["die"] != other["die"]:
        differences.append(f"die {layout['die']} against {other['die']}")

    def described(row):
        return (f"{row['name']} {row['direction']} {row['edge']} {row['order']} {row['layer']} "
                f"{microns(row['x2'], layout['units'])} {microns(row['y2'], layout['units'])}")

    def keyed(table):
        found = {}
        for row in table:
            found.setdefault(row["name"], []).append(
                (row["direction"], row["edge"], row["order"], row["layer"], row["x2"], row["y2"]))
        return found

    ours, theirs = keyed(rows), keyed(other_rows)
    names = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in theirs:
            differences.append(f"{name}: only in {layout['path']}")
        elif name not in ours:
            differences.append(f"{name}: only in {other['path']}")
        elif sorted(ours[name]) != sorted(theirs[name]):
            mine = [described(row) for row in rows if row["name"] == name]
            yours = [described(row) for row in other_rows if row["name"] == name]
            differences.append(f"{name}: {'; '.join(mine)}  against  {'; '.join(yours)}")
        else:
            continue
        names.append(name)

    for line in differences[:limit]:
        print(f"pin_table: {line}")
    if len(differences) > limit:
        print(f"pin_table: and {len(differences) - limit} more")
    return differences, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--database", help="name of the database, for the table's first line")
    parser.add_argument("--source", help="database file that the DEF was written from, for the same line")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--included", action="store_true",
                        help="headings for a table that another document includes within one of its sections")
    parser.add_argument("--compare", metavar="OTHER_DEF", help="fail unless this DEF places every pin alike")
    parser.add_argument("--plant-fault", action="store_true", help="swap two pins in memory before comparing")
    args = parser.parse_args()

    if args.plant_fault and not args.compare:
        parser.error("--plant-fault needs --compare")
    if not (args.out or args.compare):
        parser.error("give --out, --compare or both")

    layout = read_def(args.def_file)
    rows = pin_rows(layout)
    print(f"pin_table: {args.def_file}: {len(layout['pins'])} pins in {len(rows)} shapes on the die's edges")

    if args.out:
        text = write_table(layout, rows, args.database or layout["design"], args.source, args.included)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"pin_table: wrote {args.out}")

    if args.compare:
        other = read_def(args.compare)
        other_rows = pin_rows(other)
        if args.plant_fault:
            plant_fault(rows)
        differences, names = compare(layout, rows, other, other_rows)
        if differences:
            shown = " ".join(names[:10]) + (f" and {len(names) - 10} more" if len(names) > 10 else "")
            print(f"pin_table: FAIL, {len(differences)} differences against {args.compare}, pins {shown}")
            return 1
        print(f"pin_table: PASS, all {len(rows)} pin shapes alike in {args.compare}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"pin_table: ERROR, {error}")
        sys.exit(2)
