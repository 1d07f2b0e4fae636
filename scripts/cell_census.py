#!/usr/bin/env python3
"""Cell census of a level's DEF, with the kit update's banned cells.

Counts are taken from the COMPONENTS section. An instance for the ECO budget
is every cell with a logic function: all standard cells and macros except the
physical-only cells, which are tap and well-tap cells (tapvpwrvgnd and the
other tap cells), fill, decap and antenna diodes (diode_2). Banned cells are
every drive of xor3, xnor3, mux4, a2111o and a2111oi, and buf_16, bufbuf_16,
bufinv_16, clkbuf_16, clkinv_16 and inv_16 of sky130_fd_sc_hd.

ECO naming: a banned instance is replaced either by the same instance name
with an allowed master, or by new cells named <banned name>_eco_<n>
(n = 0, 1, ...) while the banned instance itself is removed.

Exit 0 for a pass, 1 for banned cells under --no-banned or a planted fault
that is not caught, and 2 for a DEF that can't be read completely.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd__"
LIBRARIES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")
MACRO_MASTER = re.compile(r"^(sky130_sram_\S+|desp_lane)$")

PHYSICAL_FAMILIES = {
    "fill": "fill",
    "decap": "decap",
    "lpflow_decapkapwr": "decap",
    "tap": "tap",
    "tapvgnd": "tap",
    "tapvgnd2": "tap",
    "tapvpwrvgnd": "tap",
    "diode": "diode",
    "fakediode": "diode",
}
PHYSICAL_KINDS = ("fill", "decap", "tap", "diode")
PHYSICAL_RULE = ("physical-only cells (tap and well-tap, fill, decap, antenna diode) "
                 "are not instances for the ECO budget; every other standard cell and macro is")

BANNED_FAMILIES = {"xor3", "xnor3", "mux4", "a2111o", "a2111oi"}
BANNED_CELLS = {"buf_16", "bufbuf_16", "bufinv_16", "clkbuf_16", "clkinv_16", "inv_16"}

ECO_NAME = re.compile(r"^(.+)_eco_(\d+)$")

COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED",
                     "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
PLACEMENTS = {"FIXED", "COVER", "PLACED"}


class DefError(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def place(self):
        return (self.status, self.x, self.y, self.orient)


class Layout:
    def __init__(self, path):
        self.path = str(path)
        self.design = None
        self.units = None
        self.die = None
        self.site_step = None
        self.components = {}
        self.pins = {}


# Cell classes

def split_master(master):
    """(library, family, drive) of a kit cell, or None for any other master."""
    for library in LIBRARIES:
        if master.startswith(library):
            cell = master[len(library):]
            family, _, drive = cell.rpartition("_")
            if family and drive.isdigit():
                return library, family, drive
            return library, cell, ""
    return None


def physical_kind(master):
    parts = split_master(master)
    if parts is None:
        return None
    return PHYSICAL_FAMILIES.get(parts[1])


def is_macro(master):
    return bool(MACRO_MASTER.match(master))


def is_banned(master):
    parts = split_master(master)
    if parts is None or parts[0] != LIBRARY:
        return False
    library, family, drive = parts
    return family in BANNED_FAMILIES or f"{family}_{drive}" in BANNED_CELLS


def is_logic(master):
    return physical_kind(master) is None


def key(name):
    """Instance name without DEF escapes, so that a[0] and a\\[0\\] match."""
    return name.replace("\\", "")


# DEF reader
# Only the header, COMPONENTS and PINS are read. Every statement of these two
# sections must parse and their counts must match the declared ones, and the
# file must end with END DESIGN, so that a DEF still being written is refused.

def spaced(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def point(tokens, at, where):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise DefError(f"{where}: expected ( x y ) at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        raise DefError(f"{where}: point '{' '.join(tokens[at:at + 4])}' is not in integer units")


def options(tokens):
    """Groups of tokens that each begin after a '+'."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            return None
    return groups


def parse_component(statement, where):
    head = statement.split(None, 3)
    if len(head) < 3 or head[0] != "-":
        raise DefError(f"{where}: component statement not understood: {statement[:120]}")
    name, master = head[1], head[2]
    groups = options(spaced(head[3]) if len(head) > 3 else [])
    if groups is None:
        raise DefError(f"{where}: component {name}: text outside a '+' option")
    status, x, y, orient = "UNPLACED", None, None, None
    for group in groups:
        if not group or group[0] not in COMPONENT_OPTIONS:
            raise DefError(f"{where}: component {name}: option '{' '.join(group)}' not understood")
        if group[0] in PLACEMENTS:
            if len(group) != 6:
                raise DefError(f"{where}: component {name}: placement '{' '.join(group)}' not understood")
            x, y = point(group, 1, where)
            status, orient = group[0], group[5]
    return Component(name, master, status, x, y, orient)


def parse_pin(statement, where):
    tokens = statement.split(None, 2)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: pin statement not understood: {statement[:120]}")
    name = tokens[1]
    groups = options(spaced(tokens[2]) if len(tokens) > 2 else [])
    if groups is None:
        raise DefError(f"{where}: pin {name}: text outside a '+' option")
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    for group in groups:
        word = group[0] if group else ""
        if word == "NET":
            pin["net"] = group[1]
        elif word == "DIRECTION":
            pin["direction"] = group[1]
        elif word == "USE":
            pin["use"] = group[1]
        elif word in ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or word.startswith("ANTENNA"):
            continue
        elif word == "PORT":
            port = None
            current()
        elif word in ("LAYER", "POLYGON", "VIA"):
            current()["shapes"].append(" ".join(group))
        elif word in PLACEMENTS:
            if len(group) != 6:
                raise DefError(f"{where}: pin {name}: placement '{' '.join(group)}' not understood")
            x, y = point(group, 1, where)
            current()["place"] = (word, x, y, group[5])
        else:
            raise DefError(f"{where}: pin {name}: option '{' '.join(group)}' not understood")
    return name, pin


def statements(lines, where, first_line):
    """Statements of a section up to its END line, each ending with ';'."""
    text = []
    number = first_line
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise DefError(f"{where}:{number}: statement without ';' before {stripped}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)[:-1].strip()
            text = []
    raise DefError(f"{where}: file ends inside the section that begins at line {first_line}")


def ends_with_end_design(path):
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = handle.read().decode(errors="replace").split("\n")
    last = [line.strip() for line in tail if line.strip()]
    return bool(last) and last[-1] == "END DESIGN"


def read_def(path, want_pins=False):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"{path}: no such file")
    if not ends_with_end_design(path):
        raise DefError(f"{path}: does not end with END DESIGN (incomplete or still being written)")
    layout = Layout(path)
    seen = set()
    with open(path, errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            word = words[0]
            where = f"{path}:{number}"
            if word == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif word == "UNITS" and len(words) >= 4:
                layout.units = int(words[3])
            elif word == "DIEAREA":
                tokens = spaced(line.replace(";", " "))[1:]
                points = []
                while tokens:
                    points.append(point(tokens, 0, where))
                    tokens = tokens[4:]
                if len(points) < 2:
                    raise DefError(f"{where}: DIEAREA not understood")
                layout.die = tuple(points)
            elif word == "ROW" and layout.site_step is None:
                match = re.search(r"\bSTEP\s+(\d+)\s+(\d+)", line)
                if match and int(match.group(1)) > 0:
                    layout.site_step = int(match.group(1))
            elif word == "COMPONENTS":
                declared = int(words[1])
                for at, statement in statements(lines, str(path), number):
                    component = parse_component(statement, f"{path}:{at}")
                    name = key(component.name)
                    if name in layout.components:
                        raise DefError(f"{path}:{at}: component {component.name} given twice")
                    layout.components[name] = component
                if len(layout.components) != declared:
                    raise DefError(f"{where}: COMPONENTS declares {declared}, {len(layout.components)} read")
                seen.add("COMPONENTS")
            elif word == "PINS":
                declared = int(words[1])
                count = 0
                for at, statement in statements(lines, str(path), number):
                    count += 1
                    if want_pins:
                        name, pin = parse_pin(statement, f"{path}:{at}")
                        layout.pins[key(name)] = pin
                if count != declared:
                    raise DefError(f"{where}: PINS declares {declared}, {count} read")
                seen.add("PINS")
            if seen == {"COMPONENTS", "PINS"}:
                break
    for needed, value in (("DESIGN", layout.design), ("UNITS", layout.units),
                          ("DIEAREA", layout.die)):
        if value is None:
            raise DefError(f"{path}: no {needed} line")
    if "COMPONENTS" not in seen:
        raise DefError(f"{path}: no COMPONENTS section")
    if want_pins and "PINS" not in seen:
        raise DefError(f"{path}: no PINS section")
    return layout


# Census

def census(layout):
    by_master = Counter(component.master for component in layout.components.values())
    physical = Counter()
    macros = Counter()
    banned_masters = Counter()
    for master, count in by_master.items():
        kind = physical_kind(master)
        if kind:
            physical[kind] += count
        if is_macro(master):
            macros[master] += count
        if is_banned(master):
            banned_masters[master] += count
    banned_names = sorted(name for name, component in layout.components.items() if is_banned(component.master))
    by_family = Counter()
    for master, count in banned_masters.items():
        by_family[split_master(master)[1]] += count
    total = sum(by_master.values())
    physical_total = sum(physical.values())
    return {
        "design": layout.design,
        "def": layout.path,
        "rule": PHYSICAL_RULE,
        "instances": total,
        "logic": total - physical_total,
        "physical_only": physical_total,
        "physical_by_kind": {kind: physical.get(kind, 0) for kind in PHYSICAL_KINDS},
        "macros": dict(sorted(macros.items())),
        "banned": {
            "total": len(banned_names),
            "by_master": dict(sorted(banned_masters.items())),
            "by_family": dict(sorted(by_family.items())),
            "instances": [{"name": layout.components[name].name, "master": layout.components[name].master}
                          for name in banned_names],
        },
        "by_master": dict(sorted(by_master.items(), key=lambda item: (-item[1], item[0]))),
    }


def table(result, masters=True):
    lines = [f"Cell census of {result['design']} from {result['def']}", ""]
    physical = result["physical_by_kind"]
    rows = [
        ("instances in COMPONENTS", result["instances"]),
        ("logic instances (budget base)", result["logic"]),
        ("physical-only", result["physical_only"]),
    ] + [(f"  {kind}", physical[kind]) for kind in PHYSICAL_KINDS] + [
        ("macros", sum(result["macros"].values())),
        ("banned instances", result["banned"]["total"]),
    ]
    lines += [f"{label:32s}{count:>10,}" for label, count in rows]
    lines += ["", f"Note that {result['rule']}."]
    if result["macros"]:
        lines += ["", f"{'macro':40s}{'count':>8s}"]
        lines += [f"{master:40s}{count:>8,}" for master, count in result["macros"].items()]
    lines += ["", f"{'banned type':22s}{'family':10s}{'drive':>6s}{'count':>8s}"]
    for master, count in result["banned"]["by_master"].items():
        _, family, drive = split_master(master)
        lines.append(f"{master[len(LIBRARY):]:22s}{family:10s}{drive:>6s}{count:>8,}")
    if not result["banned"]["by_master"]:
        lines.append("none")
    if masters:
        lines += ["", f"{'master':44s}{'count':>8s}  class"]
        for master, count in result["by_master"].items():
            kind = physical_kind(master)
            label = f"physical ({kind})" if kind else "macro" if is_macro(master) else "logic"
            if is_banned(master):
                label += ", banned"
            lines.append(f"{master:44s}{count:>8,}  {label}")
    return "\n".join(lines) + "\n"


# Planted fault: one banned cell at the die origin of the copy in memory

FAULT_NAME = "census_fault_banned"
FAULT_MASTER = LIBRARY + "xor3_1"


def plant(layout):
    x, y = layout.die[0]
    layout.components[FAULT_NAME] = Component(FAULT_NAME, FAULT_MASTER, "PLACED", x, y, "N")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--json", help="census as JSON")
    parser.add_argument("--table", help="census as a text table")
    parser.add_argument("--no-banned", action="store_true", help="fail if any banned instance is present")
    parser.add_argument("--plant-fault", action="store_true",
                        help="add one banned instance to the copy in memory and check as --no-banned; "
                             "passes only if the check lists that instance")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cell census: {error}")
        return 2
    if args.plant_fault:
        plant(layout)
        print(f"planted: {FAULT_NAME} ({FAULT_MASTER}) in the copy of {args.def_path}")

    result = census(layout)
    text = table(result)
    for path, content in ((args.json, json.dumps(result, indent=1) + "\n"), (args.table, text)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(content)
    print(table(result, masters=False), end="")

    banned = result["banned"]
    summary = (f"{result['design']}: {result['logic']:,} logic and {result['physical_only']:,} "
               f"physical-only instances, {banned['total']} banned")
    if args.plant_fault:
        caught = any(item["name"] == FAULT_NAME for item in banned["instances"])
        print(f"{'PASS' if caught else 'FAIL'} cell census fault: planted {FAULT_MASTER[len(LIBRARY):]} "
              f"{'caught' if caught else 'not caught'} among {banned['total']} banned instances")
        return 0 if caught else 1
    if args.no_banned:
        for item in banned["instances"]:
            print(f"banned: {item['name']} {item['master']}")
        passed = banned["total"] == 0
        print(f"{'PASS' if passed else 'FAIL'} no banned cells: {summary}")
        return 0 if passed else 1
    print(f"PASS cell census: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
