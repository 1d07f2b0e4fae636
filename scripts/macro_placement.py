#!/usr/bin/env python3
"""Macros, die area and pins of an ECO DEF against the frozen DEF; any difference fails.

Macros are the SRAMs (sky130_sram_*) and, at the top, the lanes (desp_lane).
Each is compared by instance name on master, placement status, location and
orientation. Pins are compared by name on every port's shapes (layer and
rectangle, polygon or via) and placement. Exit 0 for no difference, 1 for a
difference (or a planted fault that is not caught), and 2 for a DEF that
can't be read completely.
"""

import argparse
import json
import sys
from pathlib import Path

from cell_census import DefError, is_macro, read_def

LISTED = 40


def macros(layout):
    return {name: cell for name, cell in layout.components.items() if is_macro(cell.master)}


def port_text(port, status=True):
    words = port["place"] if status or not port["place"] else port["place"][1:]
    place = " ".join(str(word) for word in words) if port["place"] else "no placement"
    return f"{place}; {', '.join(port['shapes']) or 'no shapes'}"


def compare(frozen, eco, pin_status=True):
    differences = []
    if frozen.units != eco.units:
        differences.append(f"units: {frozen.units} against {eco.units} per micron")
    if frozen.die != eco.die:
        differences.append(f"die area: {frozen.die} against {eco.die}")

    # Macros
    old, new = macros(frozen), macros(eco)
    for name in sorted(old.keys() - new.keys()):
        differences.append(f"macro {old[name].name} ({old[name].master}) missing")
    for name in sorted(new.keys() - old.keys()):
        differences.append(f"macro {new[name].name} ({new[name].master}) added")
    for name in sorted(old.keys() & new.keys()):
        before, after = old[name], new[name]
        if before.master != after.master:
            differences.append(f"macro {before.name}: master {before.master} against {after.master}")
        if before.place() != after.place():
            differences.append(f"macro {before.name}: {' '.join(map(str, before.place()))} "
                               f"against {' '.join(map(str, after.place()))}")

    # Pins
    for name in sorted(frozen.pins.keys() - eco.pins.keys()):
        differences.append(f"pin {name} missing")
    for name in sorted(eco.pins.keys() - frozen.pins.keys()):
        differences.append(f"pin {name} added")
    for name in sorted(frozen.pins.keys() & eco.pins.keys()):
        before = sorted(port_text(port, pin_status) for port in frozen.pins[name]["ports"])
        after = sorted(port_text(port, pin_status) for port in eco.pins[name]["ports"])
        if before != after:
            gone = [text for text in before if text not in after]
            came = [text for text in after if text not in before]
            differences.append(f"pin {name}: ports {' | '.join(gone) or '-'} against {' | '.join(came) or '-'}")

    return {
        "design": eco.design,
        "frozen_def": frozen.path,
        "eco_def": eco.path,
        "die": [list(point) for point in frozen.die],
        "macros": len(old),
        "pins": len(frozen.pins),
        "ports": sum(len(pin["ports"]) for pin in frozen.pins.values()),
        "differences": differences,
    }


def table(result):
    lines = [f"Macro placement of {result['design']}",
             f"frozen {result['frozen_def']}",
             f"ECO    {result['eco_def']}", "",
             f"die area   {' '.join(f'( {x} {y} )' for x, y in result['die'])}",
             f"macros     {result['macros']:,}",
             f"pins       {result['pins']:,} with {result['ports']:,} ports",
             f"differences {len(result['differences']):,}"]
    shown = result["differences"][:LISTED]
    lines += [f"difference: {text}" for text in shown]
    if len(result["differences"]) > LISTED:
        lines.append(f"and {len(result['differences']) - LISTED} more in the JSON")
    return "\n".join(lines) + "\n"


# Planted fault
# The first SRAM by name moves by one site in x in the copy. The lane holds no
# SRAM, so there the first signal pin by name moves by one site instead.

def plant(layout):
    if not layout.site_step:
        raise DefError(f"{layout.path}: no ROW with a site step to move by")
    srams = sorted(name for name, cell in layout.components.items() if cell.master.startswith("sky130_sram_"))
    if srams:
        cell = layout.components[srams[0]]
        if cell.x is None:
            raise DefError(f"{layout.path}: SRAM {cell.name} is not placed")
        cell.x += layout.site_step
        return f"macro {cell.name}", layout.site_step
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        ports = [port for port in pin["ports"] if port["place"]]
        if pin["use"] == "SIGNAL" and ports:
            status, x, y, orient = ports[0]["place"]
            ports[0]["place"] = (status, x + layout.site_step, y, orient)
            return f"pin {name}", layout.site_step
    raise DefError(f"{layout.path}: neither an SRAM nor a placed signal pin to move for the fault")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the database after the ECO")
    parser.add_argument("--json", help="result as JSON")
    parser.add_argument("--table", help="result as a text table")
    parser.add_argument("--no-pin-status", action="store_true",
                        help="compare pins by place, orientation and shapes alone, for a database "
                             "built afresh whose pins were fixed where the frozen one placed them")
    parser.add_argument("--plant-fault", action="store_true",
                        help="move one SRAM (at the lane, one pin) by one site in a copy of the ECO DEF "
                             "in memory; passes only if caught")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen, want_pins=True)
        eco = read_def(args.eco, want_pins=True)
        if frozen.design != eco.design:
            raise DefError(f"the frozen DEF is of {frozen.design}, the ECO DEF of {eco.design}")
        planted = plant(eco) if args.plant_fault else None
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL macro placement: {error}")
        return 2
    if planted:
        print(f"planted: {planted[0]} moved by one site ({planted[1]} DBU) in x in the copy of {args.eco}")

    result = compare(frozen, eco, pin_status=not args.no_pin_status)
    result["pin_status"] = "compared" if not args.no_pin_status else "not compared"
    text = table(result)
    for path, content in ((args.json, json.dumps(result, indent=1) + "\n"), (args.table, text)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(content)
    print(text, end="")

    count = len(result["differences"])
    if planted:
        caught = any(text.startswith(f"{planted[0]}:") for text in result["differences"])
        print(f"{'PASS' if caught else 'FAIL'} macro placement fault: {planted[0]} one site off, "
              f"{'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    passed = count == 0
    print(f"{'PASS' if passed else 'FAIL'} macro placement of {result['design']}: {result['macros']} macros, "
          f"die area and {result['pins']} pins, {count} differences")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
