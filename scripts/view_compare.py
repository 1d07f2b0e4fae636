#!/usr/bin/env python3
"""Abstract and timing views of a revised block against its base's: LEF text and Liberty arcs."""

import argparse
import difflib
import json
import math
import re
import sys
import time
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint")
DELAY_KINDS = ("cell_rise", "cell_fall")
OUTPUTS = ("view_compare.txt", "view_compare.json")
PLANTED_NS = 0.05
LISTED = 20

# Attributes by how they are compared
LIBRARY_FREE = {"comment", "date", "revision"}
PIN_TEXT = {"direction", "clock", "function", "three_state", "bus_type", "related_power_pin",
            "related_ground_pin", "is_pad"}
PIN_CAP = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance"}
PIN_CAP_RANGE = {"rise_capacitance_range", "fall_capacitance_range"}
PIN_TIME = {"max_transition", "min_transition", "min_pulse_width_high", "min_pulse_width_low",
            "min_period"}
TIMING_KEY = ("related_pin", "timing_type", "timing_sense", "when")
TIMING_TEXT = {"sdf_cond", "sdf_cond_start", "sdf_cond_end", "related_output_pin"}
TEMPLATE_GROUPS = {"lu_table_template"}
LIBRARY_UNCOMPARED = {"type", "operating_conditions", "power_lut_template", "wire_load",
                      "wire_load_selection", "wire_load_table"}


class ViewError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, name, default=None):
        for key, value, _ in self.simple:
            if key == name:
                return value
        return default


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokenize(text, path):
    # Comments and line continuations go first, keeping the line count
    def blank(match):
        return "\n" * match.group(0).count("\n") or " "

    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        piece = match.group(0)
        if not piece.isspace():
            tokens.append((piece, line))
        line += piece.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    path = Path(path)
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot be read ({error})")
    tokens = tokenize(text, path)
    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else (None, tokens[-1][1] if tokens else 0)

    def expect(piece):
        nonlocal index
        token, line = peek()
        if token != piece:
            raise ViewError(f"{path}:{line}: expected {piece!r}, found {token!r}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        current = []
        while True:
            token, line = peek()
            if token is None:
                raise ViewError(f"{path}:{line}: file ends inside an argument list")
            index += 1
            if token == ")":
                break
            if token == ",":
                values.append(" ".join(current))
                current = []
            elif token in "{};:":
                raise ViewError(f"{path}:{line}: {token!r} inside an argument list")
            else:
                current.append(unquote(token))
        if current or values:
            values.append(" ".join(current))
        return values

    def body(group):
        nonlocal index
        while True:
            token, line = peek()
            if token is None:
                raise ViewError(f"{path}:{group.line}: group {group.kind} is not closed")
            if token == "}":
                index += 1
                if peek()[0] == ";":
                    index += 1
                return
            if token in "(){}:;,":
                raise ViewError(f"{path}:{line}: unexpected {token!r}")
            index += 1
            following, _ = peek()
            if following == ":":
                index += 1
                value, value_line = peek()
                if value is None or value in "(){}:;,":
                    raise ViewError(f"{path}:{line}: attribute {token} has no value")
                index += 1
                if peek()[0] == ";":
                    index += 1
                elif peek()[1] == value_line and peek()[0] not in ("}", None):
                    raise ViewError(f"{path}:{line}: attribute {token} has more than one value")
                group.simple.append((token, unquote(value), line))
            elif following == "(":
                args = arguments()
                if peek()[0] == "{":
                    index += 1
                    child = Group(token, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        index += 1
                    group.complex.append((token, args, line))
            else:
                raise ViewError(f"{path}:{line}: {token!r} is neither an attribute nor a group")

    token, line = peek()
    if token != "library":
        raise ViewError(f"{path}:{line}: the file does not begin with a library group")
    index += 1
    root = Group("library", arguments(), line)
    expect("{")
    body(root)
    if index != len(tokens):
        raise ViewError(f"{path}:{peek()[1]}: text after the library group")
    return root


def number(text, where):
    # NaN would pass every tolerance test, so it is refused with infinity
    try:
        value = float(text)
    except ValueError:
        raise ViewError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise ViewError(f"{where}: {text!r} is not a finite number")
    return value


def numbers(text, where):
    return [number(value, where) for value in text.replace(" ", "").split(",") if value != ""]


# Liberty model

TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}
CAP_UNITS = {"pf": 1.0, "ff": 1e-3}


def variable_kind(variable, where):
    if "transition" in variable:
        return "time"
    if "capacitance" in variable:
        return "cap"
    raise ViewError(f"{where}: table variable {variable} is neither a transition nor a capacitance")


class Library:
    def __init__(self, path):
        self.path = str(path)
        root = read_liberty(path)
        self.name = root.name()
        self.header = {}
        self.uncompared = set()
        self.templates = {}
        self.cells = {}

        where = self.path
        for key, value, line in root.simple:
            if key not in LIBRARY_FREE:
                self.header[key] = value
        for key, args, line in root.complex:
            self.header[f"{key}({', '.join(args)})"] = ""
        time_unit = root.attribute("time_unit", "1ns").replace(" ", "").lower()
        if time_unit not in TIME_UNITS:
            raise ViewError(f"{where}: time_unit {time_unit} is not read")
        self.time_scale = TIME_UNITS[time_unit]
        self.cap_scale = None
        for key, args, line in root.complex:
            if key == "capacitive_load_unit":
                if len(args) != 2 or args[1].strip().lower() not in CAP_UNITS:
                    raise ViewError(f"{where}:{line}: capacitive_load_unit({', '.join(args)}) is not read")
                self.cap_scale = number(args[0], f"{where}:{line}") * CAP_UNITS[args[1].strip().lower()]
        if self.cap_scale is None:
            raise ViewError(f"{where}: no capacitive_load_unit")

        for group in root.groups:
            if group.kind in TEMPLATE_GROUPS:
                self.templates[group.name()] = self.template(group)
            elif group.kind == "cell":
                self.cells[group.name()] = self.cell(group)
            elif group.kind in LIBRARY_UNCOMPARED:
                self.uncompared.add(group.kind)
            else:
                raise ViewError(f"{where}:{group.line}: library group {group.kind} is not read")

    def scale(self, kind):
        return self.time_scale if kind == "time" else self.cap_scale

    def template(self, group):
        where = f"{self.path}:{group.line}"
        template = {"variables": [], "index": {}}
        variables = {}
        for key, value, line in group.simple:
            if key in ("variable_1", "variable_2"):
                variables[key] = value
            elif key == "variable_3":
                raise ViewError(f"{where}: three-dimensional template {group.name()} is not read")
            else:
                raise ViewError(f"{where}: template attribute {key} is not read")
        for key, args, line in group.complex:
            if key not in ("index_1", "index_2"):
                raise ViewError(f"{where}: template attribute {key} is not read")
            template["index"][key] = numbers(",".join(args), where)
        if sorted(variables) not in ([], ["variable_1"], ["variable_1", "variable_2"]):
            raise ViewError(f"{where}: template {group.name()} has variables {', '.join(sorted(variables))}")
        template["variables"] = [variables[key] for key in sorted(variables)]
        return template

    def cell(self, group):
        where = f"{self.path}:{group.line}"
        cell = {"line": group.line, "text": {}, "area": None, "leakage": None,
                "leakage_groups": {}, "pg_pins": {}, "pins": {}}
        for key, value, line in group.simple:
            if key == "area":
                cell["area"] = number(value, where)
            elif key == "cell_leakage_power":
                cell["leakage"] = number(value, where)
            else:
                cell["text"][key] = value
        for key, args, line in group.complex:
            cell["text"][f"{key}()"] = ", ".join(args)
        for child in group.groups:
            if child.kind == "pg_pin":
                cell["pg_pins"][child.name()] = {key: value for key, value, _ in child.simple}
            elif child.kind == "leakage_power":
                when = child.attribute("when", "")
                cell["leakage_groups"][when] = number(child.attribute("value", "none"),
                                                      f"{self.path}:{child.line}")
            elif child.kind in ("pin", "bus", "bundle"):
                self.pin(child, cell["pins"])
            else:
                raise ViewError(f"{self.path}:{child.line}: cell group {child.kind} is not read")
        return cell

    def pin(self, group, pins):
        where = f"{self.path}:{group.line}"
        names = [name.strip() for name in group.args] or [""]
        pin = {"line": group.line, "kind": group.kind, "text": {}, "cap": {}, "time": {}, "arcs": {}}
        for key, value, line in group.simple:
            if key in PIN_TEXT:
                pin["text"][key] = value
            elif key in PIN_CAP:
                pin["cap"][key] = number(value, where) * self.cap_scale
            elif key in PIN_TIME:
                pin["time"][key] = number(value, where) * self.time_scale
            else:
                raise ViewError(f"{self.path}:{line}: pin attribute {key} is not read")
        for key, args, line in group.complex:
            if key not in PIN_CAP_RANGE or len(args) != 2:
                raise ViewError(f"{self.path}:{line}: pin attribute {key}({', '.join(args)}) is not read")
            for bound, value in zip(("low", "high"), args):
                pin["cap"][f"{key}.{bound}"] = number(value, where) * self.cap_scale
        members = {}
        for child in group.groups:
            if child.kind == "timing":
                key, arc = self.timing(child, names[0])
                if key in pin["arcs"]:
                    raise ViewError(f"{self.path}:{child.line}: two timing groups of pin {names[0]} "
                                    f"share the key {describe_key(key)}")
                pin["arcs"][key] = arc
            elif child.kind == "pin" and group.kind in ("bus", "bundle"):
                self.pin(child, members)
            else:
                raise ViewError(f"{self.path}:{child.line}: {group.kind} group {child.kind} is not read")
        for name in names:
            if name in pins:
                raise ViewError(f"{where}: pin {name} is described twice")
            pins[name] = pin
        for name, member in members.items():
            if name in pins:
                raise ViewError(f"{self.path}:{member['line']}: pin {name} is described twice")
            pins[name] = member

    def timing(self, group, pin_name):
        where = f"{self.path}:{group.line}"
        values = {name: "" for name in TIMING_KEY}
        values["timing_type"] = "combinational"
        text = {}
        for key, value, line in group.simple:
            if key in TIMING_KEY:
                values[key] = " ".join(value.split())
            elif key in TIMING_TEXT:
                text[key] = value
            else:
                raise ViewError(f"{self.path}:{line}: timing attribute {key} is not read")
        if group.complex:
            key, args, line = group.complex[0]
            raise ViewError(f"{self.path}:{line}: timing attribute {key} is not read")
        # sdf_cond tells early groups from late ones where the key alone would not
        key = (pin_name,) + tuple(values[name] for name in TIMING_KEY) + (text.get("sdf_cond", ""),)
        tables = {}
        for child in group.groups:
            if child.kind not in TABLE_KINDS:
                raise ViewError(f"{self.path}:{child.line}: timing group {child.kind} is not read")
            if child.kind in tables:
                raise ViewError(f"{self.path}:{child.line}: two {child.kind} tables in one timing group")
            tables[child.kind] = self.table(child)
        return key, {"line": group.line, "text": text, "tables": tables}

    def table(self, group):
        where = f"{self.path}:{group.line}"
        name = group.name()
        if group.simple:
            raise ViewError(f"{self.path}:{group.simple[0][2]}: table attribute {group.simple[0][0]} is not read")
        own = {}
        rows = None
        for key, args, line in group.complex:
            if key in ("index_1", "index_2"):
                own[key] = numbers(",".join(args), f"{self.path}:{line}")
            elif key == "values":
                rows = [numbers(arg, f"{self.path}:{line}") for arg in args]
            else:
                raise ViewError(f"{self.path}:{line}: table attribute {key} is not read")
        if rows is None:
            raise ViewError(f"{where}: {group.kind} has no values")
        if name == "scalar":
            variables, index = [], {}
        elif name in self.templates:
            variables = self.templates[name]["variables"]
            index = dict(self.templates[name]["index"])
        else:
            raise ViewError(f"{where}: template {name} is not defined")
        index.update(own)
        axes = []
        for axis, variable in enumerate(variables, 1):
            key = f"index_{axis}"
            if key not in index:
                raise ViewError(f"{where}: {group.kind} has no {key}")
            kind = variable_kind(variable, where)
            axes.append({"variable": variable, "kind": kind,
                         "values": [value * self.scale(kind) for value in index[key]]})
        shape = [len(axis["values"]) for axis in axes]
        if len(shape) == 0:
            expected = [1]
        elif len(shape) == 1:
            expected = [shape[0]]
        else:
            expected = [shape[1]] * shape[0]
        if [len(row) for row in rows] != expected:
            raise ViewError(f"{where}: {group.kind} values do not fit the table's index "
                            f"({[len(row) for row in rows]} against {shape})")
        values = [[value * self.time_scale for value in row] for row in rows]
        return {"line": group.line, "axes": axes, "values": values}


def describe_key(key):
    pin, related, timing_type, sense, when, sdf_cond = key
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if sdf_cond:
        text += f" sdf_cond {sdf_cond}"
    return text


# Comparison

class Tolerance:
    def __init__(self, time_abs, time_rel, cap_rel):
        self.time_abs = time_abs
        self.time_rel = time_rel
        self.cap_rel = cap_rel

    def limit(self, kind, base):
        if kind == "time":
            return max(self.time_abs, self.time_rel * abs(base))
        return self.cap_rel * abs(base)

    def describe(self):
        return (f"times within {self.time_abs:.3f} ns or {100 * self.time_rel:g}% of the base value, "
                f"whichever is larger; capacitances within {100 * self.cap_rel:g}%")


class Corner:
    def __init__(self, name, base, revised, tolerance):
        self.name = name
        self.base = base
        self.revised = revised
        self.tolerance = tolerance
        self.failures = []
        self.failure_count = 0
        self.worst = {}
        self.arcs = 0
        self.tables = 0
        self.pins = 0
        self.values = 0
        self.cells = []
        self.watched = None
        self.watched_seen = False
        self.failing_arcs = set()
        self.regridded = 0
        self.moved = 0
        self.regridded_worst = {}

    def fail(self, text):
        self.failure_count += 1
        if len(self.failures) < 1000:
            self.failures.append(text)

    def number(self, label, what, kind, base, revised, arc=None, table=None, position=None):
        self.values += 1
        deviation = revised - base
        limit = self.tolerance.limit(kind, base)
        failed = abs(deviation) > limit + 1e-12
        if failed:
            self.watched_seen |= what.removesuffix(" at the base's index") == self.watched
            if table:
                self.failing_arcs.add(arc)
            unit = "ns" if kind == "time" else "pF"
            self.fail(f"{what}: {base:.6g} {unit} in the base, {revised:.6g} {unit} in the revision "
                      f"({deviation:+.6g} {unit}, tolerance {limit:.6g} {unit})")
        worst = self.worst.get(label)
        if worst is None or abs(deviation) > abs(worst["deviation"]):
            self.worst[label] = {"kind": kind, "what": what, "arc": arc, "table": table,
                                 "position": position, "base": base, "revised": revised,
                                 "deviation": deviation, "tolerance": limit, "failed": failed}
        return failed

    def compare(self):
        base, revised = self.base, self.revised
        for key in sorted(set(base.header) | set(revised.header)):
            if base.header.get(key) != revised.header.get(key):
                self.fail(f"library attribute {key}: {base.header.get(key)!r} in the base, "
                          f"{revised.header.get(key)!r} in the revision")
        for name in sorted(set(base.cells) | set(revised.cells)):
            if name not in revised.cells:
                self.fail(f"cell {name} is missing from the revision")
            elif name not in base.cells:
                self.fail(f"cell {name} is added in the revision")
            else:
                self.compare_cell(name, base.cells[name], revised.cells[name])

    def compare_cell(self, name, base, revised):
        self.cells.append({
            "cell": name,
            "area_um2": [base["area"], revised["area"]],
            "leakage": [base["leakage"], revised["leakage"]],
            "leakage_groups": [sum(base["leakage_groups"].values()) if base["leakage_groups"] else None,
                               sum(revised["leakage_groups"].values()) if revised["leakage_groups"] else None],
        })
        for key in sorted(set(base["text"]) | set(revised["text"])):
            if base["text"].get(key) != revised["text"].get(key):
                self.fail(f"cell {name} attribute {key}: {base['text'].get(key)!r} in the base, "
                          f"{revised['text'].get(key)!r} in the revision")
        if base["pg_pins"] != revised["pg_pins"]:
            self.fail(f"cell {name}: power pins differ ({base['pg_pins']} against {revised['pg_pins']})")
        for pin in sorted(set(base["pins"]) | set(revised["pins"])):
            if pin not in revised["pins"]:
                self.fail(f"pin {pin} of {name} is missing from the revision")
            elif pin not in base["pins"]:
                self.fail(f"pin {pin} of {name} is added in the revision")
            else:
                self.compare_pin(pin, base["pins"][pin], revised["pins"][pin])

    def compare_pin(self, name, base, revised):
        self.pins += 1
        if base["kind"] != revised["kind"]:
            self.fail(f"pin {name} is a {base['kind']} in the base and a {revised['kind']} in the revision")
        for key in sorted(set(base["text"]) | set(revised["text"])):
            if base["text"].get(key) != revised["text"].get(key):
                self.fail(f"pin {name} {key}: {base['text'].get(key)!r} in the base, "
                          f"{revised['text'].get(key)!r} in the revision")
        for kind in ("cap", "time"):
            for key in sorted(set(base[kind]) | set(revised[kind])):
                if key not in base[kind] or key not in revised[kind]:
                    side = "base" if key in base[kind] else "revision"
                    self.fail(f"pin {name} {key} is given only in the {side}")
                    continue
                self.number(f"pin {key.split('.')[0]}", f"pin {name} {key}", kind,
                            base[kind][key], revised[kind][key], arc=name)
        for key in sorted(set(base["arcs"]) | set(revised["arcs"]), key=describe_key):
            if key not in revised["arcs"]:
                self.fail(f"arc {describe_key(key)} is missing from the revision")
            elif key not in base["arcs"]:
                self.fail(f"arc {describe_key(key)} is added in the revision")
            else:
                self.compare_arc(key, base["arcs"][key], revised["arcs"][key])

    def compare_arc(self, key, base, revised):
        self.arcs += 1
        arc = describe_key(key)
        if base["text"] != revised["text"]:
            self.fail(f"arc {arc}: attributes {base['text']} in the base, {revised['text']} in the revision")
        for kind in TABLE_KINDS:
            if kind not in base["tables"] and kind not in revised["tables"]:
                continue
            if kind not in revised["tables"]:
                self.fail(f"arc {arc}: {kind} is missing from the revision")
                continue
            if kind not in base["tables"]:
                self.fail(f"arc {arc}: {kind} is added in the revision")
                continue
            self.compare_table(arc, kind, base["tables"][kind], revised["tables"][kind])

    def regridded_table(self, arc, kind, base, revised):
        grid = [axis["values"] for axis in base["axes"]]
        for row, values in enumerate(base["values"]):
            for column, value in enumerate(values):
                point = [grid[0][column]] if len(grid) == 1 else [grid[0][row], grid[1][column]]
                deviation = interpolate(revised, point) - value
                worst = self.regridded_worst.get(kind)
                if worst is None or abs(deviation) > abs(worst["deviation"]):
                    self.regridded_worst[kind] = {
                        "what": f"arc {arc} {kind} values[{row}][{column}]", "base": value,
                        "deviation": deviation, "tolerance": self.tolerance.limit("time", value)}

    def compare_table(self, arc, kind, base, revised):
        self.tables += 1
        what = f"arc {arc} {kind}"
        if len(base["axes"]) != len(revised["axes"]):
            self.fail(f"{what}: {len(base['axes'])} index axes in the base, {len(revised['axes'])} in the revision")
            return
        for axis, (ours, theirs) in enumerate(zip(base["axes"], revised["axes"]), 1):
            if ours["variable"] != theirs["variable"]:
                self.fail(f"{what}: index_{axis} is {ours['variable']} in the base, "
                          f"{theirs['variable']} in the revision")
                return
        # A table on the base's index points is compared value by value. The
        # timing model puts the load index of an output at the port net's own
        # capacitance upward, so a neighbour's new wire moves the index; such
        # a table is judged by the revision's values interpolated at the
        # base's index points, which compare the arc at the same loads.
        lengths = [[len(axis["values"]) for axis in table["axes"]] for table in (base, revised)]
        same_grid = lengths[0] == lengths[1] and all(
            first == second for ours, theirs in zip(base["axes"], revised["axes"])
            for first, second in zip(ours["values"], theirs["values"]))
        if not same_grid:
            if lengths[0] != lengths[1]:
                self.regridded += 1
            else:
                self.moved += 1
            grid = [axis["values"] for axis in base["axes"]]
            for row, values in enumerate(base["values"]):
                for column, value in enumerate(values):
                    point = [grid[0][column]] if len(grid) == 1 else [grid[0][row], grid[1][column]]
                    self.number(kind, f"{what} values[{row}][{column}] at the base's index", "time", value,
                                interpolate(revised, point), arc=arc, table=kind, position=[row, column])
            self.regridded_table(arc, kind, base, revised)
            return
        for row, (ours, theirs) in enumerate(zip(base["values"], revised["values"])):
            for column, (first, second) in enumerate(zip(ours, theirs)):
                self.number(kind, f"{what} values[{row}][{column}]", "time", first, second,
                            arc=arc, table=kind, position=[row, column])


def interpolate(table, point):
    # Linear along each axis, extended past the end points
    def segment(axis, value):
        last = len(axis) - 2
        low = 0
        while low < last and value > axis[low + 1]:
            low += 1
        span = axis[low + 1] - axis[low]
        return low, (value - axis[low]) / span if span else 0.0

    axes = [axis["values"] for axis in table["axes"]]
    values = table["values"]
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        if len(axes[0]) == 1:
            return values[0][0]
        low, weight = segment(axes[0], point[0])
        return values[0][low] * (1 - weight) + values[0][low + 1] * weight
    rows = [0, 0.0] if len(axes[0]) == 1 else list(segment(axes[0], point[0]))
    columns = [0, 0.0] if len(axes[1]) == 1 else list(segment(axes[1], point[1]))

    def at(row, column):
        return values[min(row, len(axes[0]) - 1)][min(column, len(axes[1]) - 1)]

    row, row_weight = rows
    column, column_weight = columns
    near = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    far = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return near * (1 - row_weight) + far * row_weight


def plant_fault(library, tolerance):
    # The smallest delay gets the fault, so that the default tolerance cannot hide it
    chosen = None
    for cell_name in sorted(library.cells):
        for pin_name in sorted(library.cells[cell_name]["pins"]):
            arcs = library.cells[cell_name]["pins"][pin_name]["arcs"]
            for key in sorted(arcs, key=describe_key):
                for kind in DELAY_KINDS:
                    table = arcs[key]["tables"].get(kind)
                    if table is None:
                        continue
                    for row, values in enumerate(table["values"]):
                        for column, value in enumerate(values):
                            limit = tolerance.limit("time", value)
                            if chosen is None or limit < chosen[0]:
                                chosen = (limit, key, kind, table, row, column)
    if chosen is None:
        raise ViewError(f"{library.path}: no delay value to plant a fault in")
    limit, key, kind, table, row, column = chosen
    # Twice the tolerance at least, so that the revision's own deviation
    # can't hide it
    planted = max(PLANTED_NS, 2 * limit)
    before = table["values"][row][column]
    # The whole table moves, so that a table judged at the base's index
    # points, by interpolation, still shows the full change
    table["values"] = [[value + planted for value in values] for values in table["values"]]
    return {"file": library.path, "arc": describe_key(key), "table": kind, "position": [row, column],
            "before_ns": before, "after_ns": before + planted, "tolerance_ns": limit,
            "text": f"arc {describe_key(key)} {kind} values[{row}][{column}]"}


# LEF

def lef_lines(path):
    path = Path(path)
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot be read ({error})")
    lines = []
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            lines.append((line_number, line.rstrip()))
    words = [line.split()[:2] for _, line in lines]
    if ["END", "LIBRARY"] not in words or not any(word[:1] == ["MACRO"] for word in words):
        raise ViewError(f"{path}: no MACRO or no END LIBRARY, so this is not read as an abstract")
    return lines


def pins_in_name_order(lines):
    """The abstract with its PIN blocks sorted by name. The writer gives
    them in the database's pin order, which a DEF read again can change
    without any change of the pins."""
    head, blocks, tail = [], [], []
    index = 0
    while index < len(lines):
        words = lines[index][1].split()
        if words[:1] == ["PIN"] and len(words) > 1:
            name = words[1]
            end = index
            while end < len(lines) and lines[end][1].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise ViewError(f"PIN {name} has no END")
            blocks.append((name, lines[index:end + 1]))
            index = end + 1
            continue
        (tail if blocks else head).append(lines[index])
        index += 1
    ordered = list(head)
    for _, block in sorted(blocks, key=lambda item: item[0]):
        ordered += block
    return ordered + tail


def compare_lef(base_path, revised_path):
    base = pins_in_name_order(lef_lines(base_path))
    revised = pins_in_name_order(lef_lines(revised_path))
    matcher = difflib.SequenceMatcher(None, [line for _, line in base], [line for _, line in revised],
                                      autojunk=False)
    differences = []
    changed = 0
    for tag, first, last, other_first, other_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        changed += max(last - first, other_last - other_first)
        if len(differences) < LISTED:
            differences.append({
                "base": [list(pair) for pair in base[first:last][:4]],
                "revised": [list(pair) for pair in revised[other_first:other_last][:4]],
            })
    return {"base": str(base_path), "revised": str(revised_path), "base_lines": len(base),
            "revised_lines": len(revised), "differing_lines": changed, "first_differences": differences,
            "passed": changed == 0}


# Reports

def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def change(pair, digits=3):
    first, second = pair
    if first is None and second is None:
        return "not given in either view"
    if first is None or second is None:
        return f"{first} in the base, {second} in the revision"
    text = f"{first:.{digits}f} to {second:.{digits}f} ({second - first:+.{digits}f}"
    if first:
        text += f", {100 * (second - first) / first:+.3f}%"
    return text + ")"


def plural(count, one, more):
    return f"{count} {one if count == 1 else more}"


def write_reports(report, out_dir):
    lines = [f"View comparison of {report['revised']} against {report['base']}: {report['verdict']}",
             f"Generated by {report['generator']}.", ""]
    if report.get("error"):
        lines += [f"The comparison could not be made: {report['error']}", ""]
    if report.get("planted"):
        planted = report["planted"]
        lines += [f"A fault was planted in memory before comparing: {planted['text']} of "
                  f"{planted['file']} moved from {planted['before_ns']:.5f} ns to {planted['after_ns']:.5f} ns "
                  f"(tolerance {planted['tolerance_ns']:.5f} ns).", ""]
    lines += [f"Tolerances: {report['tolerance']['text']}. Area and leakage power are reported, not judged.",
              "Timing groups are paired by pin, related_pin, timing_type, timing_sense, when and sdf_cond,",
              "because the early groups differ from the late ones only in their sdf_cond.", ""]

    lef = report.get("lef")
    if lef:
        lines += ["Abstract", "--------", ""]
        lines.append(f"{lef['base_lines']} lines of the base and {lef['revised_lines']} of the revision were "
                     f"compared as text, without blank and comment lines: "
                     f"{'equal' if lef['passed'] else plural(lef['differing_lines'], 'line differs', 'lines differ')}.")
        for difference in lef["first_differences"][:10]:
            for side in ("base", "revised"):
                for line_number, line in difference[side]:
                    lines.append(f"  {side:8s} {line_number:6d}: {line.strip()}")
            lines.append("")
        lines.append("")

    for corner in report["corners"]:
        title = f"Liberty, {corner['corner']} corner"
        lines += [title, "-" * len(title), ""]
        lines.append(f"{corner['base']} against {corner['revised']}: {corner['arcs']} arcs with "
                     f"{corner['tables']} tables on {corner['pins']} pins compared, {corner['values']} numbers, "
                     f"{corner['failure_count']} outside tolerance or missing.")
        if corner["failing_arcs"]:
            lines.append(f"{plural(corner['failing_arcs'], 'arc differs', 'arcs differ')} beyond tolerance. "
                         f"{corner['regridded_tables']} "
                         "tables have an index of another length, so their values were not compared, and "
                         f"{corner['moved_index_tables']} have an index point outside tolerance.")
        if corner["uncompared"]:
            lines.append(f"Library groups read but not compared: {', '.join(corner['uncompared'])}.")
        lines.append("")
        for cell in corner["cells"]:
            lines.append(f"Cell {cell['cell']}: area {change(cell['area_um2'])} um2.")
            lines.append(f"Leakage power ({corner['leakage_unit']}): cell_leakage_power "
                         f"{change(cell['leakage'], 4)}, leakage_power groups {change(cell['leakage_groups'], 4)}.")
        lines.append("")
        rows = []
        order = [kind for kind in TABLE_KINDS if kind in corner["worst"]]
        order += sorted(label for label in corner["worst"] if label not in TABLE_KINDS)
        for label in order:
            worst = corner["worst"][label]
            unit = "ns" if worst["kind"] == "time" else "pF"
            rows.append([label, f"{worst['deviation']:+.5f} {unit}", f"{worst['tolerance']:.5f} {unit}",
                         "fail" if worst["failed"] else "pass", worst["what"]])
        if rows:
            lines += table_text(["Kind", "Worst deviation", "Tolerance", "Result", "Where"], rows)
            lines.append("")
        if corner["regridded_worst"]:
            lines.append("Tables whose index differs, the revision interpolated at the base's index points "
                         "(reported only, since these tables fail already):")
            lines.append("")
            rows = []
            for kind in TABLE_KINDS:
                worst = corner["regridded_worst"].get(kind)
                if worst:
                    rows.append([kind, f"{worst['deviation']:+.5f} ns", f"{worst['tolerance']:.5f} ns",
                                 worst["what"]])
            lines += table_text(["Kind", "Worst deviation", "Tolerance", "Where"], rows)
            lines.append("")
        if corner["failures"]:
            lines.append(f"First differences outside tolerance ({corner['failure_count']} in all):")
            lines += [f"  {text}" for text in corner["failures"][:LISTED]]
            lines.append("")

    if report["corners_left_out"]:
        lines += [f"Corners not compared: {', '.join(report['corners_left_out'])}.", ""]
    lines.append(f"Run time {report['seconds']} s.")
    (out_dir / "view_compare.txt").write_text("\n".join(lines) + "\n")
    (out_dir / "view_compare.json").write_text(json.dumps(report, indent=2) + "\n")
    return lines


# Entry

def view_files(args):
    def pick(folder, name, given):
        if given:
            return Path(given)
        if not folder:
            raise ViewError(f"no folder or file given for {name}")
        return Path(folder) / name

    lef = (pick(args.base, f"{args.cell}.lef", args.base_lef),
           pick(args.revised, f"{args.cell}.lef", args.revised_lef))
    libs = {}
    for corner in args.corners.split(","):
        if corner not in CORNERS:
            raise ViewError(f"corner {corner} is not one of {', '.join(CORNERS)}")
        libs[corner] = (pick(args.base, f"{args.cell}_{corner}.lib", None),
                        pick(args.revised, f"{args.cell}_{corner}.lib", None))
    return lef, libs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="folder of the base views")
    parser.add_argument("revised", help="folder of the revision's views")
    parser.add_argument("--cell", default="desp_lane", help="views are CELL.lef and CELL_CORNER.lib (desp_lane)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to compare (slow,typical,fast)")
    parser.add_argument("--base-lef", help="base abstract, where it is not in the base folder")
    parser.add_argument("--revised-lef", help="revision's abstract, where it is not in its folder")
    parser.add_argument("--time-abs", type=float, default=0.010, help="absolute time tolerance in ns (0.010)")
    parser.add_argument("--time-rel", type=float, default=0.02, help="relative time tolerance (0.02)")
    parser.add_argument("--cap-rel", type=float, default=0.02, help="relative capacitance tolerance (0.02)")
    parser.add_argument("--plant-fault", action="store_true",
                        help=f"add {PLANTED_NS} ns to one delay of the revision's first corner before comparing")
    parser.add_argument("--out", required=True, help="folder for view_compare.txt and view_compare.json")
    args = parser.parse_args()

    start = time.time()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out_dir / name).unlink(missing_ok=True)

    tolerance = Tolerance(args.time_abs, args.time_rel, args.cap_rel)
    report = {"generator": "scripts/view_compare.py", "base": args.base, "revised": args.revised, "cell": args.cell, "verdict": "ERROR",
              "tolerance": {"time_abs_ns": args.time_abs, "time_rel": args.time_rel, "cap_rel": args.cap_rel,
                            "text": tolerance.describe()},
              "planted": None, "lef": None, "corners": [], "corners_left_out": list(CORNERS)}
    try:
        if min(args.time_abs, args.time_rel, args.cap_rel) < 0 or not all(
                math.isfinite(value) for value in (args.time_abs, args.time_rel, args.cap_rel)):
            raise ViewError("tolerances must be finite and not negative")
        lef, libs = view_files(args)
        report["corners_left_out"] = [corner for corner in CORNERS if corner not in libs]
        report["lef"] = compare_lef(*lef)
        failed = not report["lef"]["passed"]
        for name, (base_path, revised_path) in libs.items():
            base = Library(base_path)
            revised = Library(revised_path)
            corner = Corner(name, base, revised, tolerance)
            if args.plant_fault and not report["planted"]:
                report["planted"] = plant_fault(revised, tolerance)
                corner.watched = report["planted"]["text"]
            corner.compare()
            if corner.watched and not corner.watched_seen:
                raise ViewError("the planted fault is not among the differences found")
            failed |= corner.failure_count > 0
            report["corners"].append({
                "corner": name, "base": str(base_path), "revised": str(revised_path),
                "library": [base.name, revised.name], "arcs": corner.arcs, "tables": corner.tables,
                "pins": corner.pins, "values": corner.values, "failure_count": corner.failure_count,
                "failing_arcs": len(corner.failing_arcs), "regridded_tables": corner.regridded,
                "moved_index_tables": corner.moved,
                "regridded_worst": corner.regridded_worst,
                "failures": corner.failures, "worst": corner.worst, "cells": corner.cells,
                "uncompared": sorted(base.uncompared | revised.uncompared),
                "leakage_unit": base.header.get("leakage_power_unit", "unit not given"),
            })
        report["verdict"] = "FAIL" if failed else "PASS"
    except ViewError as error:
        report["error"] = str(error)
    except Exception as error:
        report["error"] = f"internal error, {error!r}"
    report["seconds"] = round(time.time() - start, 2)
    print("\n".join(write_reports(report, out_dir)))
    if report["planted"]:
        print(f"view_compare: fault planted at {report['planted']['text']}")
    print(f"view_compare: {report['verdict']}, reports in {out_dir}")
    return {"PASS": 0, "FAIL": 1}.get(report["verdict"], 2)


if __name__ == "__main__":
    sys.exit(main())
