#!/usr/bin/env python3
"""Derived copy of the installed kit with the kit update applied."""

import argparse
import hashlib
import json
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

# Banned cells: every drive of these families, and the 16x drive of these
BANNED_FAMILIES = ["xor3", "xnor3", "mux4", "a2111o", "a2111oi"]
BANNED_16X = ["buf", "bufbuf", "bufinv", "clkbuf", "clkinv", "inv"]
CELL_PREFIX = "sky130_fd_sc_hd__"

# Wire capacitance per unit length, by routing layer
CAP_SCALE = {
    "li1": Decimal("1"),
    "met1": Decimal("1.12"),
    "met2": Decimal("1.12"),
    "met3": Decimal("1.12"),
    "met4": Decimal("1.08"),
    "met5": Decimal("1.08"),
}

# OpenRCX counts its conductors from li1 up, so Metal 2 is met1
RULES_LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}

REPO = Path(__file__).resolve().parents[1]


class KitError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("ascii").splitlines(keepends=True)


NUMBER = re.compile(r"(-?(?:\d+\.?\d*|\.\d+))([eE][-+]?\d+)?")


def scale(token, factor):
    """The token times factor, exact, in the token's own exponent."""
    match = NUMBER.fullmatch(token)
    if not match:
        raise KitError(f"not a number: {token!r}")
    mantissa = Decimal(match.group(1))
    if mantissa == 0 or factor == 1:
        return token
    product = mantissa * factor
    exponent = match.group(2)
    if exponent and 1 <= abs(mantissa) < 10 <= abs(product):
        power = int(exponent[1:]) + 1
        digits = len(exponent.lstrip("eE+-"))
        sign = "-" if power < 0 else ("+" if "+" in exponent else "")
        exponent = "%s%s%0*d" % (exponent[0], sign, digits, abs(power))
        product /= 10
    return format(product.normalize(), "f") + (exponent or "")


# Banned cells

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')


def lib_cells(path):
    cells = set()
    with open(path) as handle:
        for line in handle:
            match = LIB_CELL.match(line)
            if match:
                cells.add(match.group(1))
    if not cells:
        raise KitError(f"{path}: no cell found")
    return cells


def banned_cells(libs):
    """Banned cells by family, the same at every corner."""
    families = {}
    for family in BANNED_FAMILIES:
        families[family] = re.compile(re.escape(CELL_PREFIX + family) + r"_\d+")
    for family in BANNED_16X:
        families[family + "_16"] = re.compile(re.escape(CELL_PREFIX + family) + r"_16")

    found = {}
    for path in libs:
        cells = lib_cells(path)
        for family, pattern in families.items():
            names = sorted((name for name in cells if pattern.fullmatch(name)),
                           key=lambda name: int(name.rsplit("_", 1)[1]))
            if not names:
                raise KitError(f"{path}: family {family} matches no cell")
            if family in found and found[family] != names:
                raise KitError(f"{path}: family {family} has {', '.join(names)}, "
                               f"another corner {', '.join(found[family])}")
            found[family] = names
    return found


# Technology LEF

LEF_LAYER = re.compile(r"LAYER\s+(\S+)\s*$")
LEF_END = re.compile(r"END\s+(\S+)\s*$")
LEF_CAP = re.compile(r"(\s*(?:EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)", re.S)


def scale_tlef(lines, figures):
    out = []
    layer = None
    seen = {}
    for number, line in enumerate(lines, 1):
        start = LEF_LAYER.match(line)
        end = LEF_END.match(line)
        if start:
            layer = start.group(1)
        elif end and end.group(1) == layer:
            layer = None
        cap = LEF_CAP.fullmatch(line)
        if cap and layer is not None:
            if layer not in CAP_SCALE:
                raise KitError(f"line {number}: capacitance of layer {layer}, which the update does not name")
            keyword = " ".join(cap.group(1).split())
            if (layer, keyword) in seen:
                raise KitError(f"line {number}: second {keyword} of {layer}")
            value = scale(cap.group(2), CAP_SCALE[layer])
            seen[layer, keyword] = value
            figures.append((layer, keyword, cap.group(2), value))
            line = cap.group(1) + value + cap.group(3)
        out.append(line)
    for layer in CAP_SCALE:
        for keyword in ("EDGECAPACITANCE", "CAPACITANCE CPERSQDIST"):
            if (layer, keyword) not in seen:
                raise KitError(f"no {keyword} for {layer}")
    return out


# Layer RC of the flow

SETRC_LAYER = re.compile(r"(set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(\s.*)", re.S)


def scale_setrc(lines, figures):
    out = []
    seen = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"]:
            match = SETRC_LAYER.fullmatch(line)
            if not match:
                raise KitError(f"line {number}: set_layer_rc without -capacitance after -layer")
            layer = match.group(2)
            if layer not in CAP_SCALE or layer in seen:
                raise KitError(f"line {number}: layer {layer} unknown or given twice")
            seen.add(layer)
            value = scale(match.group(3), CAP_SCALE[layer])
            figures.append((layer, "capacitance", match.group(3), value))
            line = match.group(1) + value + match.group(4)
        out.append(line)
    missing = sorted(set(CAP_SCALE) - seen)
    if missing:
        raise KitError(f"no set_layer_rc for {', '.join(missing)}")
    return out


# Extraction rules
#
# A table's rows are "spacing coupling fringe resistance" in um, pF/um and
# ohm/um. Columns 2 (coupling to the neighbours on the same layer) and 3
# (fringe and area to the layers above and below, or the diagonal coupling
# in a DIAGUNDER table) are capacitance and belong to the table's own Metal
# layer. RESOVER tables hold resistance alone: there the first three columns
# are distances and stay as they are.

RULES_HEADER = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate [\d ]+"
                          r"|DensityModel \d+|END DensityModel \d+)\s*")
RULES_GROUP = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*")
RULES_WIDTHS = re.compile(r"WIDTH Table \d+ entries:[ \d.]*\s*")
RULES_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?\s*")
RULES_DIST = re.compile(r"DIST count (\d+) width [\d.]+\s*")
RULES_ROW = re.compile(r"\S+ \S+ \S+ \S+")


def scale_rules(lines, counts):
    out = []
    table = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if table is not None and table["rows"] is not None:
            if text == "END DIST":
                if table["rows"] != table["count"]:
                    raise KitError(f"line {number}: {table['rows']} rows, DIST count {table['count']}")
                table = None
            elif RULES_ROW.fullmatch(text):
                tokens = text.split(" ")
                if table["kind"] != "RESOVER":
                    layer = table["layer"]
                    for column in (1, 2):
                        tokens[column] = scale(tokens[column], CAP_SCALE[layer])
                    counts[layer] = counts.get(layer, 0) + 2
                else:
                    for token in tokens:
                        scale(token, 1)
                line = " ".join(tokens) + line[len(text):]
                table["rows"] += 1
            else:
                raise KitError(f"line {number}: not a table row: {text!r}")
        elif not text.strip() or RULES_HEADER.fullmatch(text) or RULES_WIDTHS.fullmatch(text):
            pass
        elif RULES_TABLE.fullmatch(text):
            if table is not None:
                raise KitError(f"line {number}: the table before has no DIST line")
            match = RULES_TABLE.fullmatch(text)
            metal = int(match.group(1))
            if metal not in RULES_LAYERS:
                raise KitError(f"line {number}: Metal {metal} is no layer of the kit")
            table = {"layer": RULES_LAYERS[metal], "kind": match.group(2), "rows": None}
        elif RULES_GROUP.fullmatch(text):
            pass
        elif RULES_DIST.fullmatch(text) and table is not None:
            table["count"] = int(RULES_DIST.fullmatch(text).group(1))
            table["rows"] = 0
        else:
            raise KitError(f"line {number}: not understood: {text!r}")
        out.append(line)
    if table is not None:
        raise KitError("the last table has no END DIST")
    return out


def write(path, lines):
    with open(path, "wb") as handle:
        handle.write("".join(lines).encode("ascii"))


def inside(path, folder):
    folder = Path(folder).resolve()
    return path == folder or folder in path.parents


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow_home, "platforms", "sky130hd")
    rules = os.path.join(pdk_root, "sky130A", "libs.tech", "openlane", "rules.openrcx.sky130A.%s.calibre")
    libs = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__%s.lib")

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--setrc", default=os.path.join(platform, "setRC.tcl"))
    parser.add_argument("--rules", nargs="+", default=[rules % corner for corner in ("min", "nom", "max")])
    parser.add_argument("--lib", nargs="+", default=[libs % corner for corner in
                                                     ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")])
    args = parser.parse_args()

    out = Path(args.out).resolve()
    sources = [args.tech_lef, args.setrc] + args.rules + args.lib
    for source in sources:
        if not os.path.isfile(source):
            sys.exit(f"kit update: missing {source}")

    # The copy must stay away from the installed kit, and within the checkout
    # only under build/, which is never committed (a clean checkout's build/
    # is a folder of its own, a work machine's a link)
    for folder in [os.path.dirname(source) for source in sources]:
        if inside(out, folder):
            sys.exit(f"kit update: {out} lies inside {folder}")
    # The path is read as written, since build/ may be a link out of the checkout
    written = Path(os.path.abspath(args.out))
    if REPO in written.parents and REPO / "build" not in [written, *written.parents]:
        sys.exit(f"kit update: {args.out} lies in the checkout outside build/")

    out.mkdir(parents=True, exist_ok=True)
    manifest_path = out / "manifest.json"
    if manifest_path.exists():
        manifest_path.unlink()
    entries = []

    def record(name, paths):
        entries.append({
            "file": name,
            "sha256": sha256(out / name),
            "sources": [{"path": os.path.abspath(path), "sha256": sha256(path)} for path in paths],
        })

    try:
        # Banned cells
        found = banned_cells(args.lib)
        with open(out / "dont_use.txt", "w") as handle:
            for names in found.values():
                for name in names:
                    handle.write(name + "\n")
        record("dont_use.txt", args.lib)
        print("banned cells, the same at %d corners:" % len(args.lib))
        for family, names in found.items():
            print("  %-10s %d  %s" % (family, len(names), " ".join(name[len(CELL_PREFIX):] for name in names)))
        print("  %-10s %d" % ("all", sum(len(names) for names in found.values())))

        # Technology LEF
        figures = []
        name = os.path.basename(args.tech_lef)
        write(out / name, scale_tlef(read_lines(args.tech_lef), figures))
        record(name, [args.tech_lef])
        print(f"{name}:")
        for layer, keyword, before, after in figures:
            print("  %-5s %-22s %-12s -> %s" % (layer, keyword, before, after))

        # Layer RC
        figures = []
        name = os.path.basename(args.setrc)
        write(out / name, scale_setrc(read_lines(args.setrc), figures))
        record(name, [args.setrc])
        print(f"{name}:")
        for layer, keyword, before, after in figures:
            print("  %-5s %-22s %-12s -> %s" % (layer, keyword, before, after))

        # Extraction rules
        for path in args.rules:
            counts = {}
            name = os.path.basename(path)
            write(out / name, scale_rules(read_lines(path), counts))
            record(name, [path])
            print(f"{name}: capacitance figures " + ", ".join(
                f"{layer} {count} x{CAP_SCALE[layer]}" for layer, count in counts.items()))
    except (KitError, UnicodeDecodeError) as error:
        sys.exit(f"kit update: {error}")

    # The manifest goes last, so that a broken run leaves none
    manifest = {
        "generator": "scripts/kit_update.py",
        "generator_sha256": sha256(__file__),
        "capacitance_scale": {layer: str(factor) for layer, factor in CAP_SCALE.items()},
        "banned_cells": {family: len(names) for family, names in found.items()},
        "files": entries,
    }
    with open(manifest_path, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"kit update: {len(entries)} files in {out}")


if __name__ == "__main__":
    main()
