#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets; exits 1 on a miss."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE_PCT = 1.0
PLACED_UTILIZATION_MAX_PCT = 70.0
CHAIN_SPREAD = 1.10
# A core chain's first and last flop sit within this Manhattan distance of
# their scan pins (doc/plan.rst, "Scan and clock gating", derives it)
SCAN_END_DISTANCE_UM = 1000.0
SCAN_ENABLE_FANOUT = 100

TOP_PIN_EDGES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("h*", "north"),
    ("irq", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
LANE_PIN_EDGES = [
    ("smp_*", "west"),
    ("res_*", "west"),
    ("cfg_*", "west"),
    ("core_clk", "west"),
    ("rst_n", "west"),
    ("lane_en", "west"),
    ("scan_*", "west"),
    ("test_mode", "west"),
    ("sym_*", "east"),
    ("stat_*", "east"),
]


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)
        return condition


# Readers

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes and pin directions of the cells and macros."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                layers = re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "layers": layers,
                }
            cells[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return cells


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {name} section")
    return [entry.strip() for entry in re.split(r"^\s*-\s", match.group(1), flags=re.M) if entry.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count * step / units))
    components = {}
    for entry in section(text, "COMPONENTS"):
        tokens = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[unescape(tokens[0])] = {
            "master": tokens[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section(text, "PINS"):
        name = unescape(entry.split()[0])
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        places = [(int(x) / units, int(y) / units)
                  for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        pins[name] = {
            "places": places,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
        }
    nets = {}
    for entry in section(text, "NETS"):
        name = unescape(entry.split()[0])
        head = entry.split("+")[0]
        members = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        nets[name] = {"members": members, "layers": layers}
    regions = {}
    for entry in (section(text, "REGIONS") if re.search(r"^REGIONS\s", text, re.M) else []):
        corners = [int(v) / units for v in re.findall(r"-?\d+", entry.split("+")[0])]
        if len(corners) >= 4:
            regions[unescape(entry.split()[0])] = corners[:4]
    special_layers = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "regions": regions}


def read_config(path):
    """The flow's settings, as make variables of the level's configuration."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for match in re.finditer(r"^(?:include\s+\$\(FLOW_REPO\)/(\S+)|export\s+(\w+)\s*([?:+]?)=\s*(.*))$", text, re.M):
        if match.group(1):
            settings.update(read_config(Path(__file__).resolve().parents[1] / match.group(1)))
        elif match.group(3) == "+":
            settings[match.group(2)] = (settings.get(match.group(2), "") + " " + match.group(4).strip()).strip()
        else:
            settings[match.group(2)] = match.group(4).strip()
    return settings


# Geometry

def outline(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


# Checks

def check_floorplan(check, design, cells, record, level, netlist_area):
    entry = record[level]
    core = entry["core"]
    die = design["die"]
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(die, entry["die"])),
                 f"die {die} is not the floorplan's {entry['die']}")

    # Utilization at the floorplan: synthesized cells and macros over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in design["components"].items()
              if cells.get(c["master"], {}).get("class") == "BLOCK"}
    macro_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in macros.values())
    # The netlist that was placed can differ a little from the one that
    # sized the floorplan (the top's is synthesized again against the lane's
    # view), so both are shown and the placed one is judged.
    cell_area = netlist_area if netlist_area is not None else entry["cell_area_um2"]
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"{level}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization at the floorplan {utilization:.2f}% ({cell_area:.0f} um2 of cells in the placed "
          f"netlist, {entry['cell_area_um2']:.0f} um2 when sized, {macro_area:.0f} um2 of macros)")
    check.expect(abs(utilization - 100 * record["utilization"]) <= UTILIZATION_TOLERANCE_PCT,
                 f"{level}: utilization at the floorplan {utilization:.2f}% is not "
                 f"{100 * record['utilization']:.0f}% +- {UTILIZATION_TOLERANCE_PCT}")

    # Utilization once placed, with scan, taps and repair
    standard = [c for c in design["components"].values()
                if cells.get(c["master"], {}).get("class") == "CORE"]
    placed_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in standard)
    placed = 100 * (placed_area + macro_area) / core_area
    print(f"{level}: placed utilization {placed:.2f}% ({len(standard)} cells)")
    check.expect(placed <= PLACED_UTILIZATION_MAX_PCT,
                 f"{level}: placed utilization {placed:.2f}% is over {PLACED_UTILIZATION_MAX_PCT}%")
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, f"{level}: {len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # Rows: inside the core, none short
    short = [row for row in design["rows"] if row[2] < record["short_row_um"] - 1e-6]
    check.expect(not short, f"{level}: {len(short)} rows shorter than {record['short_row_um']} um, "
                            f"first at {short[:1]}")
    outside = [row for row in design["rows"]
               if row[0] < core[0] - 1e-3 or row[0] + row[2] > core[2] + 1e-3
               or row[1] < core[1] - 1e-3 or row[1] > core[3] + 1e-3]
    check.expect(not outside, f"{level}: {len(outside)} rows outside the core")
    return macros


def check_macros(check, design, cells, record, macros):
    entry = record["top"]
    halo = record["halo_um"]
    core = entry["core"]
    boxes = {name: outline(c, cells[c["master"]]) for name, c in macros.items()}
    check.expect(len(macros) == 15 + record["lanes"],
                 f"top: {len(macros)} macros, not 15 SRAMs and {record['lanes']} lanes")
    lanes = [name for name, c in macros.items() if c["master"] == "desp_lane"]
    check.expect(len(lanes) == record["lanes"], f"top: {len(lanes)} lanes placed, LANES is {record['lanes']}")

    # Slots: position and orientation as the floorplan placed them
    slots = entry["macros"] + entry["lanes"]
    for name, component in macros.items():
        slot = next((s for s in slots if abs(s["x"] - component["x"]) < 0.003
                     and abs(s["y"] - component["y"]) < 0.003), None)
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if check.expect(slot is not None, f"top: macro {name} at ({component['x']}, {component['y']}) is in no slot"):
            check.expect(orient == slot["orient"], f"top: macro {name} is {orient}, its slot {slot['orient']}")
        check.expect(component["status"] == "FIXED", f"top: macro {name} is not fixed")

        # Inside the core, on the manufacturing grid
        box = boxes[name]
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                     and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                     f"top: macro {name} leaves the core")
        check.expect(all(abs(v * 200 - round(v * 200)) < 1e-6 for v in box[:2]),
                     f"top: macro {name} is off the 0.005 um grid")

        # SRAM top edges 0.8 um above a 6.9 um grid line, for routability
        if component["master"].startswith("sky130_sram"):
            grid, offset = record["sram_top_grid_um"]
            remainder = (box[3] - offset) % grid
            check.expect(min(remainder, grid - remainder) < 0.01,
                         f"top: SRAM {name} top edge {box[3]:.3f} is not {offset} um above a {grid} um line")

        # Read data toward the neighbour of the same kind with which the
        # macro shares a channel
        pins = cells[component["master"]]["pins"]
        if "dout1[0]" in pins:
            flipped = orient in ("MX", "R180")
            reads_up = not flipped
            row_above = [other for other in macros if other != name
                         and macros[other]["master"] == component["master"]
                         and abs(boxes[other][0] - box[0]) < 1 and boxes[other][1] > box[3]]
            row_below = [other for other in macros if other != name
                         and macros[other]["master"] == component["master"]
                         and abs(boxes[other][0] - box[0]) < 1 and boxes[other][3] < box[1]]
            facing = row_above if reads_up else row_below
            if facing:
                nearest = min(facing, key=lambda other: gap(box, boxes[other]))
                other_orient = DEF_ORIENT.get(macros[nearest]["orient"])
                other_up = other_orient not in ("MX", "R180")
                check.expect(other_up != reads_up,
                             f"top: {name} and {nearest} do not face on their read edges")

    # Halos and channels between macros
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            both_lanes = first in lanes and second in lanes
            least = record["lane_channel_um"] if both_lanes else 2 * halo
            check.expect(distance >= least - 1e-3,
                         f"top: {first} and {second} are {distance:.2f} um apart, under {least} um")

    # Keep-outs: no standard cell inside a macro or its halo
    standard = [(name, c) for name, c in design["components"].items()
                if cells.get(c["master"], {}).get("class") == "CORE" and c["x"] is not None]
    intruders = []
    for name, box in boxes.items():
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        for cell_name, cell in standard:
            if overlaps(outline(cell, cells[cell["master"]]), grown):
                intruders.append((cell_name, name))
    check.expect(not intruders, f"top: {len(intruders)} cells in macro halos, such as {intruders[:3]}")

    # Keep-outs: no cell but taps in the channels between lanes
    keepouts = entry.get("keepouts", [])
    check.expect(len(keepouts) == max(record["lanes"] - 1, 0),
                 f"top: {len(keepouts)} keep-outs for {record['lanes']} lanes")
    inside = []
    for box in keepouts:
        for cell_name, cell in standard:
            if "tap" in cell["master"]:
                continue
            if overlaps(outline(cell, cells[cell["master"]]), (box[0] + 1e-3, box[1] + 1e-3, box[2] - 1e-3, box[3] - 1e-3)):
                inside.append(cell_name)
    check.expect(not inside, f"top: {len(inside)} cells in the lane channels, such as {inside[:3]}")


REPAIR_PREFIXES = ("max_cap", "rebuffer", "wire", "split", "clone", "max_length", "hold", "load_slew", "fanout")


def check_regions(check, design, cells, record, settings):
    """Each unit's cells inside the region that the floorplan gave it. The
    placer's repair buffers join no region and are left out."""
    # A region that the level's settings add to the floorplan's stands in
    # the placed DEF alone
    regions = {**design["regions"], **record["top"].get("unit_regions", {})}
    for entry in settings.get("UNIT_REGIONS", "").split():
        name, _, patterns = entry.partition(":")
        if not check.expect(name in regions, f"top: no floorplan region {name}"):
            continue
        box = regions[name]
        members = [(cell_name, c) for cell_name, c in design["components"].items()
                   if c["x"] is not None and cells[c["master"]]["class"] == "CORE"
                   and any(fnmatch.fnmatchcase(cell_name, p) for p in patterns.split(","))
                   and not cell_name.rsplit("/", 1)[-1].startswith(REPAIR_PREFIXES)]
        outside = [cell_name for cell_name, c in members
                   if not (box[0] - 1e-3 <= outline(c, cells[c["master"]])[0]
                           and outline(c, cells[c["master"]])[2] <= box[2] + 1e-3
                           and box[1] - 1e-3 <= c["y"] and outline(c, cells[c["master"]])[3] <= box[3] + 1e-3)]
        check.expect(members, f"top: region {name} holds no cell of {patterns}")
        check.expect(not outside, f"top: {len(outside)} of {len(members)} cells of {patterns} "
                                  f"outside region {name}, such as {outside[:3]}")
        print(f"top: region {name}: {len(members)} cells, {len(outside)} outside")


def check_pins(check, design, cells, level, lane_lef):
    die = design["die"]
    rules = TOP_PIN_EDGES if level == "top" else LANE_PIN_EDGES
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if not check.expect(pin["x"] is not None, f"{level}: pin {name} is not placed"):
            continue
        rule = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if check.expect(rule is not None, f"{level}: pin {name} has no edge rule"):
            check.expect(edge_of(pin, die) == rule, f"{level}: pin {name} is on the {edge_of(pin, die)} edge, not {rule}")
    if level == "top":
        middle_y = (die[1] + die[3]) / 2
        middle_x = (die[0] + die[2]) / 2
        for name, pin in signal_pins.items():
            if fnmatch.fnmatchcase(name, "s_axis_*") and pin["y"] is not None:
                check.expect(abs(pin["y"] - middle_y) <= 0.1 * (die[3] - die[1]),
                             f"top: {name} is not at mid-height")
            if fnmatch.fnmatchcase(name, "h*") and pin["x"] is not None:
                check.expect(abs(pin["x"] - middle_x) <= 0.1 * (die[2] - die[0]),
                             f"top: {name} is not in the middle of the north edge")
        clock = signal_pins.get("core_clk")
        if clock and clock["x"] is not None:
            check.expect(abs(clock["x"] - middle_x) <= 10, "top: core_clk is not at the middle of the south edge")

    # Supply pins: met4 in the lane, met5 at the top
    supply_layer = "met5" if level == "top" else "met4"
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    check.expect(len(supplies) >= 2, f"{level}: {len(supplies)} supply pins")
    for pin in supplies:
        check.expect(set(pin["layers"]) == {supply_layer},
                     f"{level}: supply pin on {sorted(set(pin['layers']))}, not {supply_layer}")
    if level == "top":
        # Fed at both ends of the straps: every supply pin shape at the west
        # or east edge, as many at one as at the other
        for name, pin in design["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            west = sum(1 for x, _ in pin["places"] if abs(x - die[0]) <= 5)
            east = sum(1 for x, _ in pin["places"] if abs(die[2] - x) <= 5)
            check.expect(west + east == len(pin["places"]) and west == east and west > 0,
                         f"top: supply pin {name} has {west} shapes on the west edge, {east} on the east "
                         f"and {len(pin['places']) - west - east} elsewhere")
    if level == "top" and lane_lef:
        for pin_name, pin in cells["desp_lane"]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                check.expect(set(pin["layers"]) == {"met4"},
                             f"lane LEF: supply pin {pin_name} on {sorted(set(pin['layers']))}, not met4")


def check_layers(check, design, settings, level):
    allowed = {"li1", "met1", "met2", "met3", "met4"}
    check.expect(settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"{level}: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not met4")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            check.expect(set(pin["layers"]) <= allowed, f"{level}: signal pin {name} on {pin['layers']}")
    wires = set()
    for net in design["nets"].values():
        wires |= net["layers"]
    check.expect(wires <= allowed, f"{level}: signal wires on {sorted(wires - allowed)}")
    supply_allowed = allowed | ({"met5"} if level == "top" else set())
    supply_metals = {layer for layer in design["special_layers"] if layer.startswith("met")}
    check.expect(supply_metals <= supply_allowed, f"{level}: supply wires on {sorted(supply_metals - supply_allowed)}")


def plant_fault(design, fault):
    """A bad stitch, in memory: chain 0 runs on into chain 1, ends far from
    its pins, or reaches scan_out[0] through a gate on scan_en instead of
    test_mode."""
    nets = design["nets"]
    holder = {member: name for name, net in nets.items() for member in net["members"]}
    if fault == "join":
        end = holder[("PIN", "scan_out[0]")]
        start = holder[("PIN", "scan_in[1]")]
        nets[end]["members"] = [m for m in nets[end]["members"] if m != ("PIN", "scan_out[0]")] + \
                               [m for m in nets[start]["members"] if m[0] != "PIN"]
        nets[start]["members"] = [("PIN", "scan_in[1]")]
    elif fault == "ungated":
        gate_input = ("scan_out_gate_0", "B")
        nets[holder[gate_input]]["members"].remove(gate_input)
        nets[holder[("PIN", "scan_en")]]["members"].append(gate_input)
    return fault


def check_scan(check, design, cells, settings, scan_record, level, lane_record, fault=None):
    components = design["components"]
    nets = design["nets"]

    def pin_direction(component, pin):
        master = components[component]["master"]
        return cells[master]["pins"].get(pin, {}).get("direction", "INPUT")

    net_of = {}
    for net_name, net in nets.items():
        for member in net["members"]:
            net_of[member] = net_name

    def driver(net_name):
        for component, pin in nets[net_name]["members"]:
            if component == "PIN":
                return ("PIN", pin)
            if pin_direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_of(component, pin="CLK"):
        for _ in range(64):
            net_name = net_of.get((component, pin))
            if net_name is None:
                return None
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            master = cells[components[component]["master"]]["pins"]
            pin = "CLK" if "CLK" in master else "A"
            if pin not in master:
                return None
        return None

    flops = {name for name, c in components.items() if "SCD" in cells.get(c["master"], {}).get("pins", {})}
    plain = [name for name, c in components.items()
             if re.match(r"sky130_fd_sc_hd__e?df", c["master"])]
    check.expect(not plain, f"{level}: {len(plain)} flops without scan, such as {plain[:3]}")

    # Block chains from the lane's own record
    block_lengths = lane_record["lengths"] if lane_record else []

    # Follow each chain from its scan_in port to its scan_out port
    chain_count = int(settings["SCAN_CHAINS"])
    plan = []
    for entry in settings["SCAN_CLOCKS"].split():
        clock, _, count = entry.partition(":")
        plan += [clock] * int(count or chain_count)
    check.expect(len(plan) == chain_count, f"{level}: SCAN_CLOCKS gives {len(plan)} chains, SCAN_CHAINS {chain_count}")
    pattern = settings.get("SCAN_SYNC_FIRST_STAGE", "")

    def repeater(component):
        """The output pin and inversion of a buffer or inverter, else None."""
        pins = set(cells[components[component]["master"]]["pins"]) - {"VPWR", "VGND", "VPB", "VNB"}
        if pins == {"A", "X"}:
            return ("X", 0)
        if pins == {"A", "Y"}:
            return ("Y", 1)
        return None

    # Nets that carry test_mode itself, from its port through buffers
    test_mode_nets = set()
    frontier = [net_of.get(("PIN", "test_mode"))]
    while frontier:
        name = frontier.pop()
        if name is None or name in test_mode_nets:
            continue
        test_mode_nets.add(name)
        for component, pin in nets[name]["members"]:
            if component != "PIN" and pin == "A" and repeater(component) == ("X", 0):
                frontier.append(net_of.get((component, "X")))

    def test_mode_gate(component):
        """The output pin of an AND of the chain (A) with test_mode (B), else None."""
        pins = set(cells[components[component]["master"]]["pins"]) - {"VPWR", "VGND", "VPB", "VNB"}
        if pins == {"A", "B", "X"} and re.match(r"sky130_fd_sc_hd__and2_", components[component]["master"]) \
                and net_of.get((component, "B")) in test_mode_nets:
            return "X"
        return None

    gated = set()

    def next_members(net_name, port):
        """Chain members that a net reaches, through buffers and the scan output's test_mode gate."""
        found = []
        frontier = [net_name]
        for _ in range(16):
            following = []
            for name in frontier:
                for component, pin in nets[name]["members"]:
                    if component == "PIN":
                        if pin == port:
                            found.append(("PIN", pin))
                    elif pin == "SCD" and component in flops:
                        found.append((component, pin))
                    elif pin.startswith("scan_in[") and components[component]["master"] == "desp_lane":
                        found.append((component, pin))
                    elif pin == "A" and repeater(component) and net_of.get((component, repeater(component)[0])):
                        following.append(net_of[(component, repeater(component)[0])])
                    elif pin == "A" and test_mode_gate(component) and net_of.get((component, "X")):
                        gated.add(port)
                        following.append(net_of[(component, "X")])
            if found or not following:
                break
            frontier = following
        return found

    seen = set()
    lengths = []
    ends = []
    for index in range(chain_count):
        net_name = net_of.get(("PIN", f"scan_in[{index}]"))
        port = f"scan_out[{index}]"
        length = 0
        members = []
        clocks = set()
        ended = False
        while net_name is not None and len(members) <= len(flops) + 64:
            found = next_members(net_name, port)
            if len(found) != 1:
                check.expect(False, f"{level}: chain {index} forks or breaks after {members[-1:] or 'its port'} "
                                    f"({len(found)} next members)")
                break
            component, pin = found[0]
            if component == "PIN":
                ended = True
                break
            if component in seen:
                check.expect(False, f"{level}: {component} is in two chains")
                break
            if pin == "SCD":
                seen.add(component)
                members.append(component)
                clocks.add(clock_of(component))
                length += 1
                net_name = net_of.get((component, "Q"))
            else:
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                if check.expect(bit < len(block_lengths), f"{level}: no chain record for {component}/{pin}"):
                    length += block_lengths[bit]
                members.append(f"{component}/{pin}")
                clocks.add(clock_of(component, "core_clk"))
                net_name = net_of.get((component, f"scan_out[{bit}]"))
        check.expect(ended, f"{level}: chain {index} does not reach {port}")
        if level == "top":
            check.expect(port in gated, f"{level}: {port} is not held low by test_mode")
        lengths.append(length)
        check.expect(len(clocks) == 1, f"{level}: chain {index} mixes clocks {sorted(map(str, clocks))}")
        check.expect(clocks == {plan[index]} if index < len(plan) else False,
                     f"{level}: chain {index} runs on {sorted(map(str, clocks))}, the plan has {plan[index] if index < len(plan) else None}")
        if members and pattern:
            check.expect(not fnmatch.fnmatchcase(members[-1], pattern),
                         f"{level}: chain {index} ends on a synchronizer's first stage {members[-1]}")
        print(f"{level}: chain {index} on {plan[index] if index < len(plan) else '?'}: {length} flops, {len(members)} members")
        ends.append(members)

    unchained = flops - seen
    check.expect(not unchained, f"{level}: {len(unchained)} scan flops in no chain, such as {sorted(unchained)[:3]}")
    if level == "top":
        check.expect("hclk" in plan, "top: no chain in the hclk domain")
        lane_pins = [(c, p) for c in components if components[c]["master"] == "desp_lane"
                     for p in (f"scan_in[{bit}]" for bit in range(len(block_lengths)))]
        threaded = [(c, p) for c, p in lane_pins if net_of.get((c, p)) is not None
                    and driver(net_of[(c, p)]) not in (None,) and driver(net_of[(c, p)])[0] != "PIN"]
        check.expect(len(threaded) == len(lane_pins) and lane_pins,
                     f"top: {len(threaded)} of {len(lane_pins)} lane chains threaded into core chains")

    # Lengths: within each domain the longest chain is within 10% of the mean
    for clock in set(plan):
        domain = [length for length, c in zip(lengths, plan) if c == clock]
        check.expect(domain and min(domain) > 0, f"{level}: an empty chain on {clock}")
        if domain:
            mean = sum(domain) / len(domain)
            check.expect(max(domain) <= CHAIN_SPREAD * mean,
                         f"{level}: {clock} chains run up to {max(domain)} flops, over {CHAIN_SPREAD} x {mean:.0f}")
            print(f"{level}: {clock} chains of {min(domain)} to {max(domain)} flops, mean {mean:.0f}")

    # Ends of the top's core chains beside their own pins. The hclk chain is
    # exempt, since its flops sit with the AHB slave on the north edge.
    if level == "top":
        pins = design["pins"]
        if fault == "far-end" and ends and ends[0]:
            last = ends[0][-1]
            components[last] = dict(components[last], x=design["die"][2], y=design["die"][3])
        farthest = 0.0
        for index, members in enumerate(ends):
            if index >= len(plan) or plan[index] != plan[0]:
                continue
            if not members or members[0] not in components or members[-1] not in components:
                check.expect(False, f"top: chain {index} does not begin and end on a top flop")
                continue
            for member, port in ((members[0], f"scan_in[{index}]"), (members[-1], f"scan_out[{index}]")):
                place = components[member]
                pin = pins.get(port, {})
                if not check.expect(place["x"] is not None and pin.get("x") is not None,
                                    f"top: {member} or {port} is not placed"):
                    continue
                distance = abs(place["x"] - pin["x"]) + abs(place["y"] - pin["y"])
                farthest = max(farthest, distance)
                check.expect(distance <= SCAN_END_DISTANCE_UM,
                             f"top: chain {index} {'begins' if port.startswith('scan_in') else 'ends'} on {member}, "
                             f"{distance:.0f} um from {port}, over {SCAN_END_DISTANCE_UM:.0f} um")
        print(f"top: core chain ends at most {farthest:.0f} um from their pins")

    # The flow's own record agrees with the layout
    check.expect(scan_record["lengths"] == lengths,
                 f"{level}: the stitch record gives {scan_record['lengths']}, the layout {lengths}")

    # scan_en reaches every enable through a buffer tree
    enable_net = net_of.get(("PIN", "scan_en"))
    reached = 0
    worst = 0
    levels = 0
    inverted = 0
    frontier = [(enable_net, 0)] if enable_net else []
    while frontier and levels < 32:
        following = []
        for name, parity in frontier:
            loads = [(c, p) for c, p in nets[name]["members"] if c != "PIN"]
            worst = max(worst, len(loads))
            for component, pin in loads:
                if pin == "SCE":
                    reached += 1
                    inverted += parity
                elif pin == "A" and repeater(component) and net_of.get((component, repeater(component)[0])):
                    out, flip = repeater(component)
                    following.append((net_of[(component, out)], parity ^ flip))
        frontier = following
        levels += 1
    check.expect(inverted == 0, f"{level}: {inverted} scan enables see scan_en inverted")
    enables = sum(1 for name in flops)
    check.expect(reached == enables, f"{level}: scan_en reaches {reached} of {enables} scan enables")
    check.expect(worst <= SCAN_ENABLE_FANOUT,
                 f"{level}: a net of the scan_en tree has {worst} loads, over {SCAN_ENABLE_FANOUT}")
    print(f"{level}: scan_en tree of {levels} levels, largest fanout {worst}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "lane"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-scan", help="the lane's chain record, for the top")
    parser.add_argument("--cells", help="cell count of the netlist that was placed")
    parser.add_argument("--plant-fault", choices=["join", "far-end", "ungated"],
                        help="a bad stitch in memory (chain 0 runs into chain 1, its last flop is moved to "
                             "the far corner, or its scan output is gated by scan_en); exits 0 only if the scan check catches it")
    args = parser.parse_args()

    check = Check()
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    record = json.loads(Path(args.floorplan).read_text())
    settings = read_config(args.config)
    scan_record = json.loads(Path(args.scan).read_text())
    lane_record = json.loads(Path(args.lane_scan).read_text()) if args.lane_scan else None
    missing = sorted({c["master"] for c in design["components"].values()} - set(cells))
    if missing:
        sys.exit(f"check_floorplan: no LEF for {missing[:5]}")

    netlist_area = json.loads(Path(args.cells).read_text())["area_um2"] if args.cells else None
    macros = check_floorplan(check, design, cells, record, args.level, netlist_area)
    if args.level == "top":
        check_macros(check, design, cells, record, macros)
        check_regions(check, design, cells, record, settings)
    else:
        check.expect(not macros, f"lane: {len(macros)} macros, none expected")
    check_pins(check, design, cells, args.level, "desp_lane" in cells)
    check_layers(check, design, settings, args.level)
    if args.plant_fault:
        plant_fault(design, args.plant_fault)
    check_scan(check, design, cells, settings, scan_record, args.level, lane_record, args.plant_fault)

    for miss in check.misses[:200]:
        print(f"MISS {miss}")
    if len(check.misses) > 200:
        print(f"MISS ... and {len(check.misses) - 200} more")
    if args.plant_fault:
        expected = {"join": "chains run up to", "far-end": "um from scan_out[0]",
                    "ungated": "scan_out[0] is not held low by test_mode"}[args.plant_fault]
        caught = any(expected in miss for miss in check.misses)
        print(f"{args.level}: planted fault {args.plant_fault}: {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    verdict = "FAIL" if check.misses else "PASS"
    print(f"{args.level}: {verdict}, {check.passes} checks passed, {len(check.misses)} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
