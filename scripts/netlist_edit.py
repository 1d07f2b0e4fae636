"""Edits of a copy of a Verilog netlist: ports taken off and planted faults."""

import re


def module_span(text, top):
    header = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", header.end())
    return header, end


def remove_ports(text, top, ports):
    """Turns output ports of the top module into wires, so their drivers keep a net."""
    header, end = module_span(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\g<2>%s;" % port, body)
        if count != 1:
            raise ValueError(f"{count} output declarations of {port} in {top}")
    new_header = "module %s(%s);" % (top, ", ".join(names))
    return text[:header.start()] + new_header + body + text[end:]


def port_width(text, top, port):
    header, end = module_span(text, top)
    body = text[header.end():end]
    match = re.search(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?%s\s*;" % re.escape(port), body, re.M)
    if not match:
        raise ValueError(f"{top} declares no port {port}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# Cells with no logic: fill, decap, tap and antenna diode
PHYSICAL_CELL = re.compile(r"^[ \t]*(sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd|diode)_\d+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);[ \t]*\n?", re.M)


def strip_physical(text):
    """Drops the layout's cells that have no output, and counts them by cell.

    A diode may keep its one input pin; any other connection is refused, so
    that nothing with a function goes with them."""
    counts = {}

    def drop(match):
        cell, instance, pins = match.group(1), match.group(2).strip(), match.group(3).strip()
        if pins and not re.fullmatch(r"\.DIODE\s*\([^()]*\)", pins):
            raise ValueError(f"{cell} {instance} has pins {pins}")
        counts[cell] = counts.get(cell, 0) + 1
        return ""

    return PHYSICAL_CELL.sub(drop, text), counts


# Cells that pass A to X or invert it to Y, and the sizes of the plain ones
BUFFER = re.compile(r"buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+")
INVERTER = re.compile(r"inv|clkinv|clkinvlp")
SIZES = ("1", "2", "4", "6", "8", "12", "16")


def invert_port_driver(text, top, port):
    """Turns the buffer or delay cell that drives an output port into an
    inverter, or the inverter into a buffer, so that the port reads the
    complement."""
    header, end = module_span(text, top)
    body = text[header.end():end]
    pattern = re.compile(r"^[ \t]*sky130_fd_sc_hd__(\w+?)_(\d+)\s+(\\\S+\s|\S+)\s*\(([^;]*\.[XY]\s*\(\s*%s\s*\)[^;]*)\);" % re.escape(port), re.M)
    found = list(pattern.finditer(body))
    if len(found) != 1:
        raise ValueError(f"{len(found)} cells drive {port} in {top}")
    match = found[0]
    kind, drive, instance, pins = match.groups()
    connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins))
    cell = f"sky130_fd_sc_hd__{kind}_{drive}"
    if BUFFER.fullmatch(kind) and sorted(connections) == ["A", "X"]:
        new_cell, output = "sky130_fd_sc_hd__inv_" + (drive if drive in SIZES else "1"), "Y"
    elif INVERTER.fullmatch(kind) and sorted(connections) == ["A", "Y"]:
        new_cell, output = "sky130_fd_sc_hd__buf_" + (drive if drive in SIZES else "1"), "X"
    else:
        raise ValueError(f"{port} is driven by {cell}, not a buffer or inverter")
    replaced = " %s %s (.A(%s),\n    .%s(%s));" % (new_cell, instance.strip(), connections["A"].strip(), output, port)
    body = body[:match.start()] + replaced + body[match.end():]
    return text[:header.end()] + body + text[end:], f"{instance.strip()} {cell} -> {new_cell}"


def tie_pin(text, instance, pin, value="1'b0"):
    """Ties one pin of an instance, given by its name in the layout database."""
    name = instance.replace("\\[", "[").replace("\\]", "]")
    pattern = re.compile(r"^\s*\S+\s+%s\s*\(" % re.escape(name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "), re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.find(";", match.end())
    cell = text[match.end():end]
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    found = connection.search(cell)
    if not found:
        raise ValueError(f"{name} has no pin {pin}")
    cell = cell[:found.start()] + ".%s(%s)" % (pin, value) + cell[found.end():]
    return text[:match.end()] + cell + text[end:], found.group(1).strip()


def fold_bus_bit(text, module, instance, pin, bit, value):
    """Reads a constant where the given output bit of an instance was read.

    The instance keeps its net, which then drives nothing, as when synthesis
    folds a constant output into its readers.
    """
    header, end = module_span(text, module)
    body = text[header.end():end]
    match = re.search(r"\s%s\s*\(\s*\.%s\s*\(\s*\{([^}]*)\}\s*\)" % (re.escape(instance), re.escape(pin)), body)
    if not match:
        raise ValueError(f"no bus connection .{pin} of {instance} in {module}")
    nets = [name.strip() for name in match.group(1).split(",")]
    net = nets[len(nets) - 1 - bit]
    pattern = re.compile(r"(\.\w+\s*\(\s*)%s(\s*\))" % re.escape(net))
    before = body[:match.start()]
    after = body[match.end():]
    before, count_before = pattern.subn(r"\g<1>%s\g<2>" % value, before)
    after, count_after = pattern.subn(r"\g<1>%s\g<2>" % value, after)
    if count_before + count_after == 0:
        raise ValueError(f"net {net} of {instance}.{pin}[{bit}] has no reader in {module}")
    body = before + body[match.start():match.end()] + after
    return text[:header.end()] + body + text[end:], net, count_before + count_after


def fold_tie_output(text, module, port, bit, value):
    """Cuts the tie cell that drives a bit of a module's output bus off it.

    The tie cell's output goes to a new net that drives nothing, and the bit
    is assigned the constant, as when synthesis folds the constant into its
    readers.
    """
    header, end = module_span(text, module)
    body = text[header.end():end]
    pattern = re.compile(r"(\.(?:HI|LO)\s*\(\s*)%s\s*\[\s*%d\s*\](\s*\))" % (re.escape(port), bit))
    wire = f"folded_{port}_{bit}"
    body, count = pattern.subn(r"\g<1>%s\g<2>" % wire, body)
    if count != 1:
        raise ValueError(f"{count} tie outputs drive {port}[{bit}] in {module}, not one")
    body = f"\n  wire {wire};\n  assign {port}[{bit}] = {value};" + body
    return text[:header.end()] + body + text[end:], wire
