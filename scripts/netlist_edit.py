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


def swap_first_cell(text, old, new):
    """Gives the first instance of cell old the cell new, which has the same pins."""
    match = re.search(r"^(\s*)%s(\s+\S+\s*\()" % re.escape(old), text, re.M)
    if not match:
        raise ValueError(f"no instance of {old}")
    instance = match.group(2).strip(" (")
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():], instance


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
