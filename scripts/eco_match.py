#!/usr/bin/env python3
"""Nets of a patched netlist that a routed base already has, for an ECO.

Both flat netlists are simulated with the same random values on their
registers, blocks and ports, and a net of the patched netlist whose values
equal those of a base net over every pattern is taken as that net, so that
the patch stops there and reuses it. Random values can miss a difference
that shows on few input combinations, such as a state decode, so only nets
whose fan-in holds no source named by --changed are matched; the patch's
own logic is never replaced. A false match is then left to the equivalence
runs, which prove the result against the patched netlist.
"""

import argparse
import fnmatch
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Liberty: output functions and pin directions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            start = cell.end()
            depth, index = 1, start
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                pin_depth, pin_index = 1, pin_start
                while pin_depth:
                    pin_depth += {"{": 1, "}": -1}.get(body[pin_index], 0)
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin[1]] = (direction[1] if direction else "input", function[1] if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', body[bus.end():bus.end() + 400])
                pins.setdefault(bus[1] + "[*]", (direction[1] if direction else "input", None))
            cells.setdefault(cell[1], pins)
    return cells


def direction(cells, master, pin):
    pins = cells.get(master)
    if pins is None:
        return None
    if pin in pins:
        return pins[pin][0]
    bus = re.sub(r"\[\d+\]$", "[*]", pin)
    return pins.get(bus, (None,))[0]


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!'&|^*+]|[01])")


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over a dict of pin values."""
    out = []
    previous_operand = False
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {expression!r}")
        token = match[1]
        position = match.end()
        if token == "'":
            raise ValueError(f"postfix negation in {expression!r} is not read")
        operand = token not in ("&", "|", "^", "*", "+", "!", "(", ")")
        if previous_operand and (operand or token == "!" or token == "("):
            out.append("&")
        if token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            inputs.add(token)
            out.append(f"v[{token!r}]")
        previous_operand = token not in ("&", "|", "^", "*", "+", "!", "(")
    return "(" + " ".join(out) + ") & M"


# Flat structural Verilog as written by the layout tool
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"eco_match: no module in {path}")
    body = module[1]
    inputs = []
    for declaration in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        names = [name.strip() for name in declaration[2].split(",")]
        if declaration[1]:
            high, low = map(int, re.findall(r"\d+", declaration[1]))
            for name in names:
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs += names
    assigns = [(a.strip(), b.strip()) for a, b in re.findall(r"\bassign\s+([^=]+)=([^;]+);", body)]
    instances = []
    for match in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match[1], match[2], match[3]
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        instances.append((master, unescape(name), pins))
    return inputs, assigns, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def simulate(netlist, cells, changed, seed):
    inputs, assigns, instances = netlist
    drivers = {}
    sources = {}
    for port in inputs:
        sources[port] = ("port", port)
    compiled = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            kind = direction(cells, master, pin)
            if kind != "output":
                continue
            function = cells[master][pin][1] if pin in cells.get(master, {}) else None
            if function is None or re.search(r"\bIQN?\b", function):
                signal = name.split("$", 1)[0] + "$" if "$" in name else name
                sources[net] = ("register", f"{signal}/{pin}")
            else:
                key = (master, pin)
                if key not in compiled:
                    used = set()
                    code = compile_function(function, used)
                    compiled[key] = (eval("lambda v, M: " + code), sorted(used))
                drivers[net] = (name, pins, key)
    for left, right in assigns:
        drivers.setdefault(unescape(left), ("assign", unescape(right), None))

    values, tainted = {}, {}

    def source_value(net):
        kind, key = sources[net]
        generator = random.Random(f"{seed}:{key}")
        values[net] = generator.getrandbits(PATTERNS)
        tainted[net] = any(fnmatch.fnmatchcase(key.rsplit("/", 1)[0] if kind == "register" else key, pattern)
                           for pattern in changed)

    sys.setrecursionlimit(100000)
    order = []
    state = {}
    for net in list(drivers) + list(sources):
        if net in state:
            continue
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                continue
            state[current] = 1
            stack.append((current, True))
            if current in sources or current not in drivers:
                continue
            name, pins, key = drivers[current]
            if name == "assign":
                feeds = [pins]
            else:
                feeds = [pins[pin] for pin in compiled[key][1] if pin in pins]
            for feed in feeds:
                if not state.get(feed):
                    stack.append((feed, False))
    for net in order:
        if net in sources:
            source_value(net)
        elif net in drivers:
            name, pins, key = drivers[net]
            if name == "assign":
                if pins in ("1'b0", "1'h0"):
                    values[net], tainted[net] = 0, False
                elif pins in ("1'b1", "1'h1"):
                    values[net], tainted[net] = MASK, False
                else:
                    values[net] = values.get(pins, 0)
                    tainted[net] = tainted.get(pins, True)
                continue
            function, used = compiled[key]
            inputs_of = {pin: values.get(pins.get(pin), 0) for pin in used}
            values[net] = function(inputs_of, MASK)
            tainted[net] = any(tainted.get(pins.get(pin), True) for pin in used)
    return values, tainted, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's flat netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's flat netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="sources (register or port names, * allowed) of the change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = simulate(read_netlist(args.base), cells, [], args.seed)
    patched = simulate(read_netlist(args.patched), cells, args.changed, args.seed)

    by_value = {}
    for net, value in base[0].items():
        if net in base[2] and value not in (0, MASK):
            by_value.setdefault(value, net)
    matched = 0
    candidates = 0
    with open(args.out, "w") as handle:
        for net, value in sorted(patched[0].items()):
            if net not in patched[2] or patched[1].get(net, True) or value in (0, MASK):
                continue
            candidates += 1
            if value in by_value:
                handle.write(f"{{{net}}} {{{by_value[value]}}}\n")
                matched += 1
    print(f"eco_match: {len(base[0])} base nets and {len(patched[0])} patched nets simulated over {PATTERNS} patterns; "
          f"{matched} of {candidates} gate outputs outside the change's fan-out found in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
