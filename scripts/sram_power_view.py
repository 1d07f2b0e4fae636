#!/usr/bin/env python3
"""SRAM Liberty view without the macro's own power and with its pin slew limits, and its check against the kit's view."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

# Groups and attributes that carry the macro's own power
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)

# The address and mask pins carry a 0.04 ns slew limit, which no cell of the
# kit drives over a placed wire. The view gives them the library's
# default_max_transition, which every other input has.
PIN_LIMIT = re.compile(r"^([ \t]*max_transition\s*:\s*)0\.04(\s*;)", re.M)
DEFAULT_LIMIT = re.compile(r"^[ \t]*default_max_transition\s*:\s*([0-9.]+)\s*;", re.M)


def pin_limits(text):
    default = DEFAULT_LIMIT.search(text)
    if not default:
        raise ValueError("no default_max_transition in the library")
    text, count = PIN_LIMIT.subn(lambda match: match[1] + default[1] + match[2], text)
    if count == 0:
        raise ValueError("no pin with a 0.04 ns max_transition")
    return text


# Writer
# Works on the text, so that everything but the power groups stays byte for byte.
def strip_power(text):
    kept, position = [], 0
    start = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    while match := start.search(text, position):
        kept.append(text[position:match.start()])
        depth, index = 0, match.end() - 1
        while True:
            if index >= len(text):
                raise ValueError(f"unclosed {match[1]} group at offset {match.start()}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
            if depth == 0:
                break
        position = index + 1 if text[index:index + 1] == "\n" else index
    kept.append(text[position:])
    text = "".join(kept)
    for name in POWER_ATTRIBUTES:
        text = re.sub(r"^[ \t]*%s\s*:[^;]*;[ \t]*\n" % name, "", text, flags=re.M)
    return text


# Reader for the check
# A small parser of its own, so that the check does not share the writer's text matching.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match[0]
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            yield token


def parse(text):
    """Nested lists of (name, arguments, body) for groups and (name, value) for attributes."""
    stream = list(tokens(text))
    index = 0

    def body():
        nonlocal index
        items = []
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                end = stream.index(";", index)
                items.append((name, " ".join(stream[index + 1:end])))
                index = end + 1
            elif stream[index] == "(":
                end = stream.index(")", index)
                arguments = " ".join(stream[index + 1:end])
                index = end + 1
                if stream[index] == "{":
                    index += 1
                    items.append((name, arguments, body()))
                    index += 1
                else:
                    items.append((name, arguments))
                    index += stream[index] == ";"
            else:
                raise ValueError(f"unexpected {stream[index]!r} after {name!r}")
        return items

    found = body()
    if index != len(stream):
        raise ValueError(f"text left over at token {index} of {len(stream)}")
    return found


def without_power(items):
    kept = []
    for item in items:
        if item[0] in POWER_GROUPS or item[0] in POWER_ATTRIBUTES:
            continue
        kept.append((item[0], item[1], without_power(item[2])) if len(item) == 3 else item)
    return kept


def walk(items, path=()):
    for item in items:
        yield path, item
        if len(item) == 3:
            yield from walk(item[2], path + (f"{item[0]}({item[1]})",))


def check(kit_lib, view):
    misses = []
    original, derived = parse(pin_limits(kit_lib.read_text())), parse(view.read_text())
    left = ["/".join(path + (item[0],)) for path, item in walk(derived) if item[0] in POWER_GROUPS + POWER_ATTRIBUTES]
    if left:
        misses.append(f"{len(left)} power groups or attributes left, first {left[0]}")
    expected, seen = list(walk(without_power(original))), list(walk(without_power(derived)))
    if len(expected) != len(seen):
        misses.append(f"{len(seen)} groups and attributes besides power, where the kit's view has {len(expected)}")
    for (path, item), (_, other) in zip(expected, seen):
        if item[:2] != other[:2]:
            misses.append(f"{'/'.join(path)}: {item[0]} is {other[1]!r} in the view and {item[1]!r} in the kit's")
            break
    arcs = sum(item[0] == "timing" for _, item in expected)
    return misses, arcs


def report(name, misses, arcs):
    for miss in misses:
        print(f"{name}: MISS {miss}")
    if not misses:
        print(f"{name}: pass, no power groups, {arcs} timing groups equal to the kit's")
    return not misses


# Planted faults
# A copy with one clock power group put back, one with one timing value
# changed and one with a pin's 0.04 ns limit kept. Each must fail, by its
# own miss.
def plant_faults(kit_lib, view, folder):
    text = view.read_text()
    power = re.search(r"^[ \t]*internal_power\s*\(\s*\)\s*\{.*?^[ \t]*\}\n(?:.*?^[ \t]*\}\n){2}", kit_lib.read_text(), re.M | re.S)
    clock = re.search(r"^[ \t]*pin\s*\(\s*clk0\s*\)\s*\{[^\n]*\n(?:[^\n]*\n){3}", text, re.M)
    value = re.search(r'(cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*")(\d+\.\d+)', text)
    if not power or not clock or not value:
        raise ValueError("no clk0 pin, internal_power group or cell_rise table found to plant a fault in")
    faults = {
        "power_left": (text[:clock.end()] + power[0] + text[clock.end():], "power groups or attributes left"),
        "arc_changed": (text[:value.start(2)] + f"{float(value[2]) * 1.5:.6f}" + text[value.end(2):], "in the view and"),
        "limit_kept": (re.sub(r"^([ \t]+max_transition\s*:\s*)0\.5(\s*;)", r"\g<1>0.04\2", text, count=1, flags=re.M), "in the view and"),
    }
    caught = 0
    for name, (bad, says) in faults.items():
        path = folder / f"{name}.lib"
        path.write_text(bad)
        misses, _ = check(kit_lib, path)
        ok = len(misses) == 1 and says in misses[0]
        print(f"fault {name}: {'caught' if ok else 'NOT caught'}: {'; '.join(misses) or 'no miss'}")
        caught += ok
    return caught == len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--lib", type=Path, required=True, help="the kit's Liberty view")
    write.add_argument("--out", type=Path, required=True)
    test = commands.add_parser("check")
    test.add_argument("--lib", type=Path, nargs="+", required=True, help="the kit's Liberty views")
    test.add_argument("--view", type=Path, nargs="+", required=True, help="the derived views, in the same order")
    test.add_argument("--plant-fault", type=Path, metavar="FOLDER",
                      help="check bad copies written here instead; passes only if each is caught")
    args = parser.parse_args()

    if args.command == "write":
        text = pin_limits(strip_power(args.lib.read_text()))
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(f"/* Generated by scripts/sram_power_view.py from {args.lib.name}: internal and leakage power left out, "
                            "pin slew limits of 0.04 ns set to the default_max_transition */\n" + text)
        return 0

    if len(args.lib) != len(args.view):
        parser.error("--lib and --view need the same number of files")
    passed = True
    for kit_lib, view in zip(args.lib, args.view):
        try:
            if args.plant_fault:
                clean, _ = check(kit_lib, view)
                if clean:
                    print(f"{view.name}: the clean view fails on its own, so no fault was planted")
                    passed = False
                    continue
                folder = args.plant_fault / view.stem
                folder.mkdir(parents=True, exist_ok=True)
                passed &= plant_faults(kit_lib, view, folder)
            else:
                passed &= report(view.name, *check(kit_lib, view))
        except (OSError, ValueError) as error:
            print(f"{view.name}: cannot check: {error}")
            passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
