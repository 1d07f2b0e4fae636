#!/usr/bin/env python3
"""Holds the derived kit copy to the kit update, figure by figure; exits 1 on a miss."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time
from decimal import Decimal, InvalidOperation

# The specification's kit update, kept apart from the generator's own copy
FACTORS = {
    "li1": Decimal("1"),
    "met1": Decimal("1.12"),
    "met2": Decimal("1.12"),
    "met3": Decimal("1.12"),
    "met4": Decimal("1.08"),
    "met5": Decimal("1.08"),
}
BANNED = [("xor3", None), ("xnor3", None), ("mux4", None), ("a2111o", None), ("a2111oi", None),
          ("buf", 16), ("bufbuf", 16), ("bufinv", 16), ("clkbuf", 16), ("clkinv", 16), ("inv", 16)]
CELL_PREFIX = "sky130_fd_sc_hd__"
RULES_LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
DONT_USE = "dont_use.txt"
MANIFEST = "manifest.json"


class Check:
    def __init__(self):
        self.misses = []
        self.figures = {}

    def miss(self, text):
        self.misses.append(text)

    def figure(self, name, layer, verdict, ratio, where):
        entry = self.figures.setdefault((name, layer), {"count": 0, "wrong": 0, "first": None,
                                                         "low": None, "high": None})
        entry["count"] += 1
        if ratio is not None:
            entry["low"] = ratio if entry["low"] is None else min(entry["low"], ratio)
            entry["high"] = ratio if entry["high"] is None else max(entry["high"], ratio)
        if verdict:
            entry["wrong"] += 1
            if entry["first"] is None:
                entry["first"] = f"line {where}: {verdict}"

    def close_figures(self):
        for (name, layer), entry in self.figures.items():
            if entry["wrong"]:
                self.miss(f"{name}: {layer}: {entry['wrong']} of {entry['count']} capacitance figures "
                          f"wrong, first at {entry['first']}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("ascii", errors="replace").splitlines(keepends=True)


def as_decimal(token):
    if not re.fullmatch(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", token):
        return None
    try:
        return Decimal(token)
    except InvalidOperation:
        return None


def judge(source, derived, factor):
    """None when derived is source times factor to within its printed rounding, else why not."""
    before, after = as_decimal(source), as_decimal(derived)
    if before is None or after is None:
        return f"{source} -> {derived}, not a number", None
    if factor == 1 or before == 0:
        if derived != source:
            return f"{source} -> {derived}, must stay as it is", None
        return None, (Decimal(1) if before else None)
    ratio = after / before
    want = before * factor
    if after == want:
        return None, ratio
    # An inexact figure may differ by half a unit of its own last digit, and
    # must be printed at least as finely as its source
    half = Decimal(1).scaleb(after.as_tuple().exponent) / 2
    if half > Decimal(1).scaleb(before.as_tuple().exponent) * factor / 2:
        return f"{source} -> {derived}, printed more coarsely than its source", ratio
    if abs(after - want) > half:
        return f"{source} -> {derived}, ratio {ratio:.6f} for x{factor}", ratio
    return None, ratio


# Technology LEF

LEF_LAYER = re.compile(r"LAYER\s+(\S+)\s*$")
LEF_END = re.compile(r"END\s+(\S+)\s*$")
LEF_CAP = re.compile(r"(\s*(EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)", re.S)


def check_tlef(check, name, source, derived):
    if len(source) != len(derived):
        check.miss(f"{name}: {len(derived)} lines, the installed file {len(source)}")
    layer = None
    seen = {}
    for line_number, (before, after) in enumerate(zip(source, derived), 1):
        start, end = LEF_LAYER.match(before), LEF_END.match(before)
        if start:
            layer = start.group(1)
        elif end and end.group(1) == layer:
            layer = None
        cap = LEF_CAP.fullmatch(before)
        if cap and layer is not None:
            keyword = " ".join(cap.group(2).split())
            seen[layer, keyword] = seen.get((layer, keyword), 0) + 1
            if layer not in FACTORS:
                check.miss(f"{name}: line {line_number}: {keyword} of {layer}, a layer the update does not name")
                continue
            got = LEF_CAP.fullmatch(after)
            if not got or got.group(1) != cap.group(1) or got.group(4) != cap.group(4):
                check.figure(name, layer, f"{after.strip()!r} differs outside the figure", None, line_number)
                continue
            verdict, ratio = judge(cap.group(3), got.group(3), FACTORS[layer])
            check.figure(name, layer, verdict, ratio, line_number)
        elif before != after:
            check.miss(f"{name}: line {line_number} differs: {before.strip()!r} -> {after.strip()!r}")
    for layer in FACTORS:
        for keyword in ("EDGECAPACITANCE", "CAPACITANCE CPERSQDIST"):
            if seen.get((layer, keyword)) != 1:
                check.miss(f"{name}: {layer}: {seen.get((layer, keyword), 0)} {keyword} lines, not 1")


# Layer RC

SETRC_LAYER = re.compile(r"(set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(\s.*)", re.S)


def check_setrc(check, name, source, derived):
    if len(source) != len(derived):
        check.miss(f"{name}: {len(derived)} lines, the installed file {len(source)}")
    seen = {}
    for line_number, (before, after) in enumerate(zip(source, derived), 1):
        if before.split()[:2] == ["set_layer_rc", "-layer"]:
            rc = SETRC_LAYER.fullmatch(before)
            if not rc:
                check.miss(f"{name}: unparsed line {line_number} of the installed file: {before.strip()!r}")
                continue
            layer = rc.group(2)
            seen[layer] = seen.get(layer, 0) + 1
            got = SETRC_LAYER.fullmatch(after)
            if layer not in FACTORS:
                check.miss(f"{name}: line {line_number}: layer {layer}, which the update does not name")
            elif not got or got.group(1) != rc.group(1) or got.group(4) != rc.group(4):
                check.miss(f"{name}: {layer}: line {line_number} differs outside the capacitance: "
                           f"{before.strip()!r} -> {after.strip()!r}")
            else:
                verdict, ratio = judge(rc.group(3), got.group(3), FACTORS[layer])
                check.figure(name, layer, verdict, ratio, line_number)
        elif before != after:
            check.miss(f"{name}: line {line_number} differs: {before.strip()!r} -> {after.strip()!r}")
    for layer in FACTORS:
        if seen.get(layer) != 1:
            check.miss(f"{name}: {layer}: {seen.get(layer, 0)} set_layer_rc lines, not 1")


# Extraction rules
#
# Rows are "spacing coupling fringe resistance". Columns 2 and 3 are
# capacitance of the table's own Metal layer, and RESOVER tables are
# resistance alone.

RULES_TEXT = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate [\d ]+"
                        r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[ \d.]*"
                        r"|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)|")
RULES_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?")
RULES_DIST = re.compile(r"DIST count (\d+) width [\d.]+")
RULES_ROW = re.compile(r"(\S+) (\S+) (\S+) (\S+)")


def parse_rules(lines):
    """Each line's role, ('row', layer, kind) or ('text',); raises ValueError on a line it can't place."""
    roles = []
    table = None
    for line_number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if table and table["rows"] is not None:
            if text == "END DIST":
                if table["rows"] != table["count"]:
                    raise ValueError(f"line {line_number}: {table['rows']} rows under DIST count {table['count']}")
                table = None
                roles.append(("text",))
                continue
            row = RULES_ROW.fullmatch(text)
            if not row or any(as_decimal(token) is None for token in row.groups()):
                raise ValueError(f"unparsed line {line_number}: {text!r}")
            table["rows"] += 1
            roles.append(("row", table["layer"], table["kind"]))
            continue
        header = RULES_TABLE.fullmatch(text)
        dist = RULES_DIST.fullmatch(text)
        if header and table is None and int(header.group(1)) in RULES_LAYERS:
            table = {"layer": RULES_LAYERS[int(header.group(1))], "kind": header.group(2), "rows": None}
        elif dist and table is not None:
            table["count"] = int(dist.group(1))
            table["rows"] = 0
        elif not RULES_TEXT.fullmatch(text) or table is not None:
            raise ValueError(f"unparsed line {line_number}: {text!r}")
        roles.append(("text",))
    if table is not None:
        raise ValueError("the last table has no END DIST")
    return roles


def check_rules(check, name, source, derived):
    try:
        roles = parse_rules(source)
    except ValueError as error:
        check.miss(f"{name}: installed file: {error}")
        return
    try:
        derived_roles = parse_rules(derived)
    except ValueError as error:
        check.miss(f"{name}: {error}")
        return
    if roles != derived_roles:
        check.miss(f"{name}: tables differ in shape from the installed file")
        return
    nonzero = {}
    for line_number, (role, before, after) in enumerate(zip(roles, source, derived), 1):
        if role[0] == "text" or role[2] == "RESOVER":
            if before != after:
                check.miss(f"{name}: line {line_number} differs: {before.strip()!r} -> {after.strip()!r}")
            continue
        layer = role[1]
        old, new = before.split(), after.split()
        if old[0] != new[0] or old[3] != new[3] or before[len(before.rstrip()):] != after[len(after.rstrip()):]:
            check.miss(f"{name}: {layer}: line {line_number} differs in spacing or resistance: "
                       f"{before.strip()!r} -> {after.strip()!r}")
            continue
        for column in (1, 2):
            verdict, ratio = judge(old[column], new[column], FACTORS[layer])
            check.figure(name, layer, verdict, ratio, line_number)
            if as_decimal(old[column]):
                nonzero[layer] = nonzero.get(layer, 0) + 1
    for layer in FACTORS:
        if not nonzero.get(layer):
            check.miss(f"{name}: {layer}: no capacitance figure other than 0 found")


# Banned cells

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')


def banned_by_corner(check, libs):
    found = {}
    for path in libs:
        with open(path) as handle:
            cells = {match.group(1) for match in map(LIB_CELL.match, handle) if match}
        for family, drive in BANNED:
            label = family if drive is None else f"{family}_{drive}"
            pattern = re.escape(CELL_PREFIX + family) + "_" + (r"\d+" if drive is None else str(drive))
            names = {cell for cell in cells if re.fullmatch(pattern, cell)}
            if not names:
                check.miss(f"{os.path.basename(path)}: banned family {label} matches no cell")
            if label in found and found[label] != names:
                check.miss(f"{os.path.basename(path)}: banned family {label} differs from another corner")
            found[label] = found.get(label, set()) | names
    return found


def check_dont_use(check, path, libs):
    found = banned_by_corner(check, libs)
    with open(path) as handle:
        listed = [line.strip() for line in handle]
    if len(set(listed)) != len(listed):
        check.miss(f"{DONT_USE}: a cell is listed twice")
    for label, names in found.items():
        missing = sorted(names - set(listed))
        if missing and len(missing) == len(names):
            check.miss(f"{DONT_USE}: banned family {label} missing from the list")
        elif missing:
            check.miss(f"{DONT_USE}: family {label} lacks {', '.join(missing)}")
    everything = set().union(*found.values())
    extra = sorted(set(listed) - everything)
    if extra:
        check.miss(f"{DONT_USE}: {', '.join(extra)} not of a banned family")
    return {label: len(names) for label, names in found.items()}


# Whole copy

def check_kit(kit, installed, libs):
    """installed maps each derived file's name to its installed source."""
    check = Check()
    manifest = {}
    try:
        with open(os.path.join(kit, MANIFEST)) as handle:
            manifest = {entry["file"]: entry for entry in json.load(handle)["files"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.miss(f"{MANIFEST}: missing or unreadable ({error})")

    sources = dict(installed)
    sources[DONT_USE] = None
    for name, source in sources.items():
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            check.miss(f"missing derived file {name}")
            continue
        entry = manifest.get(name)
        wanted = [source] if source else libs
        if manifest and not entry:
            check.miss(f"{MANIFEST}: no entry for {name}")
        elif entry:
            if entry.get("sha256") != sha256(path):
                check.miss(f"{MANIFEST}: {name} has changed since it was written")
            listed = {item.get("path"): item.get("sha256") for item in entry.get("sources", [])}
            if set(listed) != {os.path.abspath(item) for item in wanted}:
                check.miss(f"{MANIFEST}: {name} was derived from {', '.join(sorted(listed))}")
            elif any(listed[os.path.abspath(item)] != sha256(item) for item in wanted):
                check.miss(f"{MANIFEST}: the installed source of {name} has changed since")
        if source is None:
            continue
        before, after = read_lines(source), read_lines(path)
        if name.endswith(".tlef"):
            check_tlef(check, name, before, after)
        elif name.endswith(".tcl"):
            check_setrc(check, name, before, after)
        else:
            check_rules(check, name, before, after)
    counts = {}
    if os.path.isfile(os.path.join(kit, DONT_USE)):
        counts = check_dont_use(check, os.path.join(kit, DONT_USE), libs)
    check.close_figures()
    return check, counts


# Planted faults
# Each copy is given a fresh manifest hash, so that the figures themselves
# must show the fault.

def times(token, factor):
    match = re.fullmatch(r"([-\d.]+)([eE].*)?", token)
    return format((Decimal(match.group(1)) * factor).normalize(), "f") + (match.group(2) or "")


def edit(kit, name, change):
    path = os.path.join(kit, name)
    lines = read_lines(path)
    lines = change(lines)
    with open(path, "wb") as handle:
        handle.write("".join(lines).encode("ascii"))
    manifest_path = os.path.join(kit, MANIFEST)
    with open(manifest_path) as handle:
        manifest = json.load(handle)
    for entry in manifest["files"]:
        if entry["file"] == name:
            entry["sha256"] = sha256(path)
    with open(manifest_path, "w") as handle:
        json.dump(manifest, handle, indent=2)


def plant_faults(installed):
    rules = [name for name in installed if name.endswith(".calibre")]
    minimum, nominal, maximum = (next(name for name in rules if f".{corner}." in name)
                                 for corner in ("min", "nom", "max"))
    tlef = next(name for name in installed if name.endswith(".tlef"))
    setrc = next(name for name in installed if name.endswith(".tcl"))

    def unscale_met2(lines):
        source = read_lines(installed[nominal])
        roles = parse_rules(source)
        return [source[i] if role[:2] == ("row", "met2") else line for i, (role, line) in enumerate(zip(roles, lines))]

    def met4_high(lines):
        source = read_lines(installed[tlef])
        layer = None
        out = []
        for before, after in zip(source, lines):
            start = LEF_LAYER.match(before)
            layer = start.group(1) if start else layer
            cap = LEF_CAP.fullmatch(before)
            if cap and layer == "met4":
                after = cap.group(1) + times(cap.group(3), Decimal("1.12")) + cap.group(4)
            out.append(after)
        return out

    def met1_resistance(lines):
        return [re.sub(r"(-resistance\s+)\S+", r"\g<1>9.929e-04", line) if " met1 " in line else line
                for line in lines]

    def drop_mux4(lines):
        return [line for line in lines if "__mux4_" not in line]

    def odd_line(lines):
        return lines[:20] + ["Metal 2 SIDEWAYS 1\n"] + lines[20:]

    return [
        ("met2 unscaled in the nominal rules", nominal, unscale_met2, rf"^{re.escape(nominal)}: met2: "),
        ("met4 scaled by 1.12 in the LEF", tlef, met4_high, rf"^{re.escape(tlef)}: met4: "),
        ("met1 resistance changed in the layer RC", setrc, met1_resistance,
         rf"^{re.escape(setrc)}: met1: .*outside the capacitance"),
        ("mux4 left off the banned cells", DONT_USE, drop_mux4, rf"^{DONT_USE}: banned family mux4 missing"),
        ("an unparsed line in the minimum rules", minimum, odd_line, rf"^{re.escape(minimum)}: unparsed line 21"),
        ("the maximum rules missing", maximum, None, rf"^missing derived file {re.escape(maximum)}$"),
    ]


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow_home, "platforms", "sky130hd")
    rules = os.path.join(pdk_root, "sky130A", "libs.tech", "openlane", "rules.openrcx.sky130A.%s.calibre")
    libs = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__%s.lib")

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--setrc", default=os.path.join(platform, "setRC.tcl"))
    parser.add_argument("--rules", nargs="+", default=[rules % corner for corner in ("min", "nom", "max")])
    parser.add_argument("--lib", nargs="+", default=[libs % corner for corner in
                                                     ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")])
    parser.add_argument("--plant-fault", action="store_true",
                        help="check broken copies of the kit as well; passes only if each is caught")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def finish(passed, text):
        line = "%s kit check: %s (%.1f s)" % ("PASS" if passed else "FAIL", text, time.time() - started)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(0 if passed else 1)

    installed = {os.path.basename(path): path for path in [args.tech_lef, args.setrc] + args.rules}
    if len(installed) != 2 + len(args.rules):
        finish(False, "two installed files share a name")
    for path in list(installed.values()) + args.lib:
        if not os.path.isfile(path):
            finish(False, f"missing installed file {path}")

    check, counts = check_kit(args.kit, installed, args.lib)
    for (name, layer), entry in sorted(check.figures.items()):
        ratios = "-" if entry["low"] is None else (
            f"{entry['low']:.6f}" if entry["low"] == entry["high"] else f"{entry['low']:.6f}..{entry['high']:.6f}")
        print("  %-36s %-5s %4d figures, %3d wrong, ratio %s" % (name, layer, entry["count"], entry["wrong"], ratios))
    if counts:
        print("  banned cells: " + ", ".join(f"{label} {count}" for label, count in counts.items())
              + f", {sum(counts.values())} in all")
    for text in check.misses:
        print("MISS " + text)

    if not args.plant_fault:
        figures = sum(entry["count"] for entry in check.figures.values())
        if check.misses:
            finish(False, f"{len(check.misses)} misses in {args.kit}")
        finish(True, f"{figures} capacitance figures and {sum(counts.values())} banned cells agree with the update")

    # The faults are only worth something on a copy that passes
    if check.misses:
        finish(False, "the copy under test fails on its own, so no fault was planted")
    caught = 0
    faults = plant_faults(installed)
    for index, (title, name, change, expected) in enumerate(faults):
        copy = os.path.join(out, "copies", str(index))
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(args.kit, copy)
        if change is None:
            os.remove(os.path.join(copy, name))
        else:
            edit(copy, name, change)
        result, _ = check_kit(copy, installed, args.lib)
        stray = [text for text in result.misses if not re.search(expected, text)]
        good = bool(result.misses) and not stray
        caught += good
        print(f"{'caught' if good else 'NOT CAUGHT'}: {title}")
        for text in result.misses:
            print(f"    {'' if text not in stray else 'unexpected '}MISS {text}")
    finish(caught == len(faults), f"{caught} of {len(faults)} planted faults caught, each by its own miss alone")


if __name__ == "__main__":
    main()
