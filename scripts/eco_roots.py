#!/usr/bin/env python3
"""Roots of a functional ECO: the registers, outputs and macro pins whose
function differs between the base's netlist and a resynthesized one."""

import argparse
import fnmatch
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402

CHECK_TOOL = shlex.split(os.environ.get("CHECK_TOOL", ""))

KIND_ORDER = ("register", "output", "macro", "new", "removed")
SIDES = ("base", "revised")


class Failure(Exception):
    pass


# Liberty
LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*?)\s*;")
STORAGE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(path, cells):
    """Adds each cell of a library: its pins by direction, the bit range of
    its buses, whether it stores state, and whether it has any function (a
    cell without one is a box)."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    cell = None
    types, bus_types = {}, []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ranges": {}, "storage": False, "function": False}
                cells[name] = cell
            elif group == "type" and len(stack) == 2:
                types[name] = {}
            elif cell is not None and group in STORAGE_GROUPS:
                cell["storage"] = True
            continue
        if attribute:
            value = value.strip('"')
            outer = stack[-1] if stack else (None, None)
            if outer[0] == "type" and len(stack) == 2 and attribute in ("bit_from", "bit_to"):
                types[outer[1]][attribute] = int(value)
            if cell is None:
                continue
            pins = [name for group, name in stack if group in ("pin", "bus", "bundle")]
            if attribute == "direction" and pins:
                cell["pins"].setdefault(pins[0], value)
            elif attribute == "bus_type" and outer[0] == "bus":
                bus_types.append((cell, outer[1], value))
            elif attribute == "function":
                cell["function"] = True
            elif attribute == "clock_gating_integrated_cell":
                cell["storage"] = True
            continue
        if not stack:
            raise Failure(f"{path}: unbalanced braces at offset {match.start()}")
        group, _ = stack.pop()
        if group == "cell" and len(stack) == 1:
            cell = None
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open")
    for cell, bus, kind in bus_types:
        if "bit_from" not in types.get(kind, {}) or "bit_to" not in types[kind]:
            raise Failure(f"{path}: bus {bus} has the type {kind}, which gives no bit range")
        cell["ranges"][bus] = (types[kind]["bit_from"], types[kind]["bit_to"])


# Verilog netlists
MODULE = re.compile(r"^[ \t]*module\s+([^\s(]+)\s*\((.*?)\)\s*;(.*?)^[ \t]*endmodule", re.M | re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
OTHER_STATEMENT = re.compile(r"\s*(wire|reg|assign|supply0|supply1|tri|wand|wor)\b")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if IDENTIFIER.fullmatch(name) else "\\" + name + " "


def read_netlist(text, source):
    modules = {}
    for match in MODULE.finditer(text):
        name, _, body = match.groups()
        ports = {}
        instances = []
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for port in names.split(","):
                    width = None if msb is None else (int(msb), int(lsb))
                    ports[plain(port.strip())] = (direction, width)
                continue
            if OTHER_STATEMENT.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{source}: module {name}: statement not read: {' '.join(statement.split())[:80]}")
            instances.append((instance.group(1), plain(instance.group(2))))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def flatten(modules, top, cells, source):
    """Registers and boxes of the whole design by their names in a flat
    netlist (hierarchy joined with slashes), each with its cell, the module
    that holds it and its name there, and how often that module is used."""
    registers, boxes, uses = {}, {}, {}

    def walk(module, prefix, depth):
        if depth > 64:
            raise Failure(f"{source}: hierarchy deeper than 64 below {top}")
        uses[module] = uses.get(module, 0) + 1
        for cell, name in modules[module]["instances"]:
            path = prefix + name
            if cell in modules:
                walk(cell, path + "/", depth + 1)
            elif cell not in cells:
                raise Failure(f"{source}: {path} is a {cell}, which no library or module of the netlist holds")
            elif cells[cell]["storage"]:
                registers[path] = (cell, module, name)
            elif not cells[cell]["function"]:
                boxes[path] = (cell, module, name)

    if top not in modules:
        raise Failure(f"{source}: no module {top}")
    walk(top, "", 0)
    return registers, boxes, uses


def port_bits(ports, direction):
    bits = []
    for name, (kind, width) in ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.append(name)
        else:
            low, high = sorted(width)
            bits += [f"{name}[{index}]" for index in range(low, high + 1)]
    return bits


# Edits of the copies
def insert_in_top(text, top, lines):
    _, end = netlist_edit.module_span(text, top)
    return text[:end] + "".join(line + "\n" for line in lines) + text[end:]


def add_input(text, top, name, width):
    header, _ = netlist_edit.module_span(text, top)
    ports = header.group(1).rstrip()
    new_header = header.group(0).replace(header.group(1), ports + ", " + name, 1)
    declaration = "\n  input %s%s;" % ("" if width is None else "[%d:%d] " % width, name)
    return text[:header.start()] + new_header + declaration + text[header.end():]


def stand_ins(registers, cells, tag):
    """Registers of the other netlist, with all inputs tied low and outputs
    left open. Nothing reads them: they only give the other side's registers
    a partner of the same name, whose output is then the same cut point."""
    wires, instances = [], []
    for index, (name, (cell, _, _)) in enumerate(sorted(registers.items())):
        pins = []
        for pin, direction in sorted(cells[cell]["pins"].items()):
            if direction == "input":
                pins.append(f".{pin}(1'b0)")
            elif direction == "output":
                wire = f"eco_roots_{tag}_{index}_{pin}"
                wires.append(f"  wire {wire};")
                pins.append(f".{pin}({wire})")
        instances.append(f"  {cell} {escaped(name)} ({', '.join(pins)});")
    return wires + instances


def edit_instance(text, module, name, change):
    """Hands the connections of one instance of a module to change(), which
    returns them edited."""
    header, end = netlist_edit.module_span(text, module)
    if IDENTIFIER.fullmatch(name):
        pattern = re.compile(r"^[ \t]*[A-Za-z_][\w$]*\s+%s\s*\(" % re.escape(name), re.M)
    else:
        pattern = re.compile(r"^[ \t]*[A-Za-z_][\w$]*\s+\\%s\s+\(" % re.escape(name), re.M)
    found = list(pattern.finditer(text, header.end(), end))
    if len(found) != 1:
        raise Failure(f"{len(found)} instances named {name} in module {module}")
    start = found[0].end()
    close = text.find(";", start)
    return text[:start] + change(text[start:close]) + text[close:]


def tie_connection(connections, pin, change, where):
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    found = list(connection.finditer(connections))
    if len(found) != 1:
        raise Failure(f"{where}: {len(found)} connections of pin {pin}")
    match = found[0]
    return connections[:match.start()] + f".{pin}({change(match.group(1).strip())})" + connections[match.end():]


def tie_pin(text, module, name, pin, value, where):
    was = []

    def constant(expression):
        was.append(expression)
        return value

    text = edit_instance(text, module, name, lambda connections: tie_connection(connections, pin, constant, where))
    return text, was[0]


def bits_of(expression, where):
    """The bits of a connection, most significant first, as single-bit
    expressions. A bare name is taken for one bit, and the caller checks
    the count against the pin."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Failure(f"{where}: connection {expression[:40]} not read")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", item)
        select = re.fullmatch(r"(\\\S+\s+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", item)
        if constant:
            width, radix, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, 2 if radix == "b" else 16)
            bits += ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]
        elif select:
            name, high, low = select.group(1).rstrip(), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" if not name.startswith("\\") else f"{name} [{index}]"
                     for index in range(high, low + step, step)]
        elif item:
            bits.append(item)
        else:
            raise Failure(f"{where}: empty item in {expression[:40]}")
    return bits


def tie_box_pin(text, module, name, cell, pin, index, where):
    def change(connections):
        if index is None:
            return tie_connection(connections, pin, lambda _: "1'b0", where)
        if pin not in cell["ranges"]:
            raise Failure(f"{where}: the library gives no bit range for {pin}")
        first, last = cell["ranges"][pin]

        def one_bit(expression):
            bits = bits_of(expression, where)
            if len(bits) != abs(first - last) + 1:
                raise Failure(f"{where}: {len(bits)} bits read in the connection of {pin}, "
                              f"which has {abs(first - last) + 1}")
            bits[abs(first - index)] = "1'b0"
            return "{" + ", ".join(bits) + "}"

        return tie_connection(connections, pin, one_bit, where)

    return edit_instance(text, module, name, change)


def tie_register(text, module, name, cell):
    def change(connections):
        for pin, direction in cell["pins"].items():
            if direction == "input" and re.search(r"\.%s\s*\(" % re.escape(pin), connections):
                connections = tie_connection(connections, pin, lambda _: "1'b0", f"{module}/{name}")
        return connections

    return edit_instance(text, module, name, change)


def reroute_port(text, top, port, cells, net):
    """Moves every connection of an output port (or one bit of it) in the
    top onto a new net, so that the port has no driver, and names the cell
    outputs that drove it."""
    header, end = netlist_edit.module_span(text, top)
    body = text[header.end():end]
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)\])?", port)
    if not bit:
        raise Failure(f"{port}: not a port or port bit")
    if bit.group(2) is None:
        name = re.escape(port)
    else:
        name = r"%s\s*\[\s*%s\s*\]" % (re.escape(bit.group(1)), bit.group(2))
    whole = re.compile(name)
    token = re.compile(r"(?<=[\s({,=])%s(?=[\s)},;=])" % name)
    drivers = []
    pieces = []
    for statement in re.split(r"(?<=;)", body):
        if DECLARATION.match(statement) or not token.search(statement):
            pieces.append(statement)
            continue
        instance = None if OTHER_STATEMENT.match(statement) else INSTANCE.match(statement)
        if instance:
            cell = instance.group(1)
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement):
                if whole.fullmatch(connection.strip()) and cells.get(cell, {}).get("pins", {}).get(pin) == "output":
                    drivers.append(f"{plain(instance.group(2))}/{pin} ({cell})")
        elif not statement.lstrip().startswith("assign"):
            raise Failure(f"{port}: read in a statement that is no instance or assignment")
        pieces.append(token.sub(net, statement))
    body = f"\n  wire {net};" + "".join(pieces)
    return text[:header.end()] + body + text[end:], drivers


def plant_fault(text, top, port, cells):
    """Drives the port through an inverter from the net of its driver;
    loads inside the top keep the true value."""
    inverter = "sky130_fd_sc_hd__inv_1"
    if inverter not in cells:
        raise Failure(f"--plant-fault: no {inverter} in the libraries")
    net = "eco_roots_planted"
    text, drivers = reroute_port(text, top, port, cells, net)
    if len(drivers) != 1:
        raise Failure(f"--plant-fault {port}: {len(drivers)} cell outputs drive it in {top}")
    text = insert_in_top(text, top, [f"  {inverter} eco_roots_fault (.A({net}), .Y({port}));"])
    return text, drivers[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="Verilog of the base's routed database")
    parser.add_argument("--revised", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="INPUT=VALUE")
    parser.add_argument("--scan-port", action="append", default=[], metavar="PATTERN",
                        help="scan ports: outputs are taken off both sides, inputs that one side lacks are added "
                             "to it unconnected")
    parser.add_argument("--tie-input", action="append", default=[], metavar="INSTANCE/PIN=VALUE",
                        help="tie a box's input to a constant in both netlists")
    parser.add_argument("--plant-fault", metavar="PORT",
                        help="invert the driver of an output port in the copy of the resynthesized netlist; "
                             "the port must then be listed")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--budget", type=int, default=900, help="seconds for each run of the checker")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    log = open(os.path.join(out, "eco_roots.log"), "w")

    def say(text):
        print(text, flush=True)
        log.write(text + "\n")
        log.flush()

    def finish(code, text):
        say("%s %s: %s (%.0f s)" % ("DONE" if code == 0 else "FAIL", args.top, text, time.time() - started))
        log.close()
        sys.exit(code)

    say(f"base {args.base}")
    say(f"revised {args.revised}")
    texts, designs = {}, {}
    try:
        cells = {}
        for liberty in args.lib:
            read_liberty(liberty, cells)
        say(f"read {len(cells)} cells from {len(args.lib)} libraries")
        for side, path in zip(SIDES, (args.base, args.revised)):
            if not os.path.isfile(path):
                raise Failure(f"no netlist {path}")
            with open(path) as handle:
                text = handle.read()
            text, dropped = netlist_edit.strip_physical(text)
            modules = read_netlist(text, path)
            registers, boxes, uses = flatten(modules, args.top, cells, path)
            texts[side] = text
            designs[side] = {"registers": registers, "boxes": boxes, "uses": uses,
                             "ports": modules[args.top]["ports"]}
            say(f"{side}: {len(modules)} modules, {len(registers)} registers, {len(boxes)} boxes, "
                f"{len(designs[side]['ports'])} ports, less {sum(dropped.values())} fill, tap and diode cells")
    except (OSError, ValueError, Failure) as error:
        finish(1, str(error))
    base, revised = designs["base"], designs["revised"]

    # Ports
    def is_scan(port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in args.scan_port)

    try:
        for side, other in (SIDES, SIDES[::-1]):
            ports, other_ports = designs[side]["ports"], designs[other]["ports"]
            outputs = [name for name, (kind, _) in ports.items() if kind == "output" and is_scan(name)]
            if outputs:
                texts[side] = netlist_edit.remove_ports(texts[side], args.top, outputs)
                say(f"{side}: scan outputs taken off: {' '.join(outputs)}")
                for name in outputs:
                    del ports[name]
            for name, (kind, width) in sorted(other_ports.items()):
                if name in ports or kind != "input" or not is_scan(name):
                    continue
                texts[side] = add_input(texts[side], args.top, name, width)
                ports[name] = (kind, width)
                say(f"{side}: scan input {name} added, unconnected")
        one_sided = sorted(set(base["ports"]) ^ set(revised["ports"]))
        changed = sorted(name for name in set(base["ports"]) & set(revised["ports"])
                         if base["ports"][name] != revised["ports"][name])
        if one_sided or changed:
            raise Failure("the ports differ: " + " ".join(one_sided + changed))
    except (ValueError, Failure) as error:
        finish(1, f"ports: {error}")

    # Boxes must pair by name, and the registers of one side get stand-ins
    # at the top of the other
    for name in sorted(set(base["boxes"]) ^ set(revised["boxes"])):
        say(f"box only in the {'base' if name in base['boxes'] else 'revised'} netlist: {name}")
    if set(base["boxes"]) != set(revised["boxes"]):
        finish(1, "the macros differ, so they cannot be cut points matched by name")
    new = {name: item for name, item in revised["registers"].items() if name not in base["registers"]}
    removed = {name: item for name, item in base["registers"].items() if name not in revised["registers"]}
    say(f"registers only in the revised netlist: {len(new)}, only in the base: {len(removed)}")
    for side, registers, tag in (("base", new, "new"), ("revised", removed, "removed")):
        if registers:
            texts[side] = insert_in_top(texts[side], args.top, stand_ins(registers, cells, tag))
            for name, (cell, _, _) in registers.items():
                designs[side]["registers"][name] = (cell, args.top, name)

    # The lane chains start at top flops in the base and at scan_in in the
    # resynthesized netlist, so their scan inputs are tied alike on both sides
    try:
        for side in SIDES:
            for item in args.tie_input:
                target, _, value = item.partition("=")
                instance, _, pin = target.rpartition("/")
                if instance not in designs[side]["boxes"]:
                    raise Failure(f"--tie-input {item}: no macro {instance} in the {side} netlist")
                _, module, local = designs[side]["boxes"][instance]
                texts[side], was = tie_pin(texts[side], module, local, pin, value, f"{side}: {instance}")
                say(f"{side}: tied {instance}/{pin} = {value}, was {' '.join(was.split())[:60]}")
        if args.plant_fault:
            texts["revised"], driver = plant_fault(texts["revised"], args.top, args.plant_fault, cells)
            say(f"planted: an inverter after {driver}, so {args.plant_fault} reads its complement")
    except (ValueError, Failure) as error:
        finish(1, str(error))

    # Points to roots. The checker joins a hierarchy with dots, and generate
    # blocks put dots into the flat names too, so names are matched with
    # both read as slashes.
    def key(name):
        return name.replace(".", "/")

    register_keys = {}
    for name in list(revised["registers"]) + list(base["registers"]):
        if register_keys.get(key(name), name) != name:
            finish(1, f"two registers read alike with dots as slashes: {name}, {register_keys[key(name)]}")
        register_keys[key(name)] = name
    outputs = {key(name): name for name in port_bits(base["ports"], "output")}
    box_keys = sorted(((key(name), name) for name in base["boxes"]), reverse=True)

    def root(point):
        name, _, pin = point.rpartition(":")
        if key(name) in register_keys:
            name = register_keys[key(name)]
            return ("new" if name in new else "removed" if name in removed else "register", name), pin
        if key(point) in outputs:
            return ("output", outputs[key(point)]), None
        for box_key, box in box_keys:
            if key(point).startswith(box_key + "/"):
                return ("macro", box + "/" + point[len(box_key) + 1:]), None
        return None, None

    # A point found to differ is a root, and is taken off both sides: a
    # register's inputs are tied low (its output stays a cut point), an
    # output is cut from its driver and tied low, a macro pin is tied low.
    # The rounds end with a proof that all other points are equal, so a
    # listing that stops at the first difference still gives every root.
    def take_off(kind, name):
        for side in SIDES:
            design = designs[side]
            if kind == "output":
                net = "eco_roots_off_" + re.sub(r"\W", "_", name)
                texts[side], _ = reroute_port(texts[side], args.top, name, cells, net)
                texts[side] = insert_in_top(texts[side], args.top, [f"  assign {name} = 1'b0;"])
                continue
            if kind == "macro":
                box = max((box for box in design["boxes"] if name.startswith(box + "/")), key=len)
                cell, module, local = design["boxes"][box]
                pin = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name[len(box) + 1:])
                index = None if pin.group(2) is None else int(pin.group(2))
                places = design["uses"][module]
                if places != 1:
                    raise Failure(f"{side}: {name} lies in module {module}, which is used {places} times")
                texts[side] = tie_box_pin(texts[side], module, local, cells[cell], pin.group(1), index,
                                          f"{side}: {name}")
                continue
            cell, module, local = design["registers"][name]
            places = design["uses"][module]
            if places != 1:
                raise Failure(f"{side}: {name} lies in module {module}, which is used {places} times")
            texts[side] = tie_register(texts[side], module, local, cells[cell])

    if not CHECK_TOOL:
        finish(1, "CHECK_TOOL is not set")
    roots = {}
    for number in range(1, args.rounds + 1):
        work = os.path.join(out, f"round{number}")
        os.makedirs(os.path.join(work, "inputs"))
        golden = os.path.join(work, "inputs", "base.v")
        netlist = os.path.join(work, "inputs", "revised.v")
        for path, side, source in ((golden, "base", args.base), (netlist, "revised", args.revised)):
            with open(path, "w") as handle:
                handle.write(f"// Copy of {source} for round {number} of the comparison, "
                             f"written by scripts/eco_roots.py\n")
                handle.write(texts[side])

        words = ["compare", "--work", work, "--top", args.top, "--golden", golden, "--netlist", netlist,
                 "--log", os.path.join(work, "compare.log"), "--budget", str(args.budget),
                 "--threads", str(args.threads)]
        for liberty in args.lib:
            words += ["--lib", liberty]
        for clock in args.clock:
            words += ["--clock", clock]
        for constant in args.constant:
            words += ["--constant", constant]
        say(f"round {number}: " + " ".join(shlex.quote(word) for word in CHECK_TOOL + words))
        status = subprocess.run(CHECK_TOOL + words, stdout=log, stderr=subprocess.STDOUT).returncode
        try:
            with open(os.path.join(work, "points.json")) as handle:
                summary = json.load(handle)
        except (OSError, ValueError):
            finish(1, f"round {number}: the equivalence checker wrote no result (exit {status}), see compare.log")
        say(f"round {number}: exit {summary['exit']}, {summary['verdict']}, {summary['compared']} points "
            f"compared in {summary['wall_s']} s, {len(summary['differences'])} differ"
            + ("" if summary["listed_all"] or not summary["differences"] else ", listing cut short"))
        if number == 1:
            for text in summary["assumptions"]:
                say(f"  assumed: {text}")
        for text in summary["gaps"]:
            say(f"  not compared: {text}")
        for item in summary["unpaired"]:
            say(f"  unpaired in the {item['design']}: {item['register']} ({item['cause']})")
        if summary["result"] == "equal" and status == 0:
            break
        if summary["result"] != "differ" or status != 1:
            finish(1, f"round {number}: the comparison did not decide every point: "
                      f"{summary['why'] or summary['verdict']}")

        unread, taken = [], []
        for item in summary["differences"]:
            found, pin = root(item["golden"])
            if not found:
                found, pin = root(item["netlist"])
            if not found:
                unread.append(item["golden"])
                continue
            if found not in roots:
                taken.append(found)
            roots.setdefault(found, set())
            if pin:
                roots[found].add(pin)
        if unread:
            finish(1, f"{len(unread)} differing points are no register, output or macro pin: "
                      f"{' '.join(unread[:5])}")
        if not taken:
            finish(1, f"round {number}: no new difference, though the last round took every one off")
        try:
            for found in dict.fromkeys(taken):
                take_off(*found)
        except (ValueError, Failure) as error:
            finish(1, f"round {number}: {error}")
        say(f"round {number}: {len(taken)} roots taken off both sides")
    else:
        finish(1, f"still differing after {args.rounds} rounds")

    for name in new:
        roots.setdefault(("new", name), set())
    for name in removed:
        roots.setdefault(("removed", name), set())
    order = sorted(roots, key=lambda item: (KIND_ORDER.index(item[0]), natural(item[1])))
    with open(os.path.join(out, "roots.txt"), "w") as handle:
        handle.write(f"# roots of {args.revised} against {args.base}, written by scripts/eco_roots.py\n")
        handle.writelines(f"{kind} {name}\n" for kind, name in order)
    for kind, name in order:
        pins = roots[(kind, name)]
        say(f"root: {kind} {name}" + (f" (differs at {', '.join(sorted(pins))})" if pins else ""))
    counts = ", ".join(f"{sum(1 for item in roots if item[0] == kind)} {kind}" for kind in KIND_ORDER)
    text = f"{len(order)} roots ({counts}), the rest proved equal in round {number}, list in roots.txt"

    if args.plant_fault:
        caught = ("output", args.plant_fault) in roots
        text += f"; planted fault at {args.plant_fault} {'caught' if caught else 'NOT caught'}"
        finish(0 if caught else 1, text)
    finish(0, text)


if __name__ == "__main__":
    # A crash must not pass for a finished comparison
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        sys.exit(1)
