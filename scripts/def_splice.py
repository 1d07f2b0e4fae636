"""Takes the wiring of listed nets from one DEF into another.

The routed DEF of a scratch session holds the changed nets of an ECO as
regular nets and every other net as special wiring. The target keeps all
of its own nets and gets the listed ones from the routed file, with the
same pins. A listed net that is missing, unrouted or joined to other pins
stops the splice.
"""

import argparse
import re
import sys


def net_statements(path):
    """The NETS section as (lines before, {name: text}, order, lines after)."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def_splice: {path} has no NETS section")
    statements = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            sys.exit(f"def_splice: {path}: unexpected line in NETS: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            if name in statements:
                sys.exit(f"def_splice: {path}: net {name} twice")
            statements[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        sys.exit(f"def_splice: {path}: last net statement not closed")
    return lines[:start + 1], statements, order, lines[end:]


def pins(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--target", required=True, help="DEF that keeps its other nets")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="file with lines 'net NAME'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "net":
                names.append(words[1])
    if not names:
        sys.exit("def_splice: no nets listed")

    head, target, order, tail = net_statements(args.target)
    _, routed, _, _ = net_statements(args.routed)
    for name in names:
        if name not in target:
            sys.exit(f"def_splice: net {name} is not in {args.target}")
        if name not in routed:
            sys.exit(f"def_splice: net {name} is not in {args.routed}")
        if pins(target[name]) != pins(routed[name]):
            sys.exit(f"def_splice: net {name} has other pins in {args.routed}")
        if len(pins(routed[name])) > 1 and "+ ROUTED" not in routed[name]:
            sys.exit(f"def_splice: net {name} is not routed in {args.routed}")
        target[name] = routed[name]

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.write(target[name])
        handle.writelines(tail)
    print(f"def_splice: {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
