#!/usr/bin/env python3
"""Give every input pin of a macro LEF a gate area for the antenna check."""

import argparse
import re
import sys

PIN = re.compile(r"^(\s*)PIN\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", type=float, default=0.06)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines(keepends=True)
    out = []
    added = 0
    inputs = 0
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue

        # One pin, up to its END line
        indent, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"antenna_lef: pin {name} of {args.lef} has no END")
        body = lines[index:end + 1]
        text = "".join(body)
        if re.search(r"DIRECTION\s+INPUT\s*;", text):
            inputs += 1
            if "ANTENNAGATEAREA" not in text:
                port = next((k for k, line in enumerate(body) if re.match(r"^\s*PORT\b", line)), None)
                if port is None:
                    sys.exit(f"antenna_lef: pin {name} of {args.lef} has no PORT")
                body.insert(port, f"{indent}   ANTENNAGATEAREA {args.gate_area} ;\n")
                added += 1
        out.extend(body)
        index = end + 1

    if inputs == 0:
        sys.exit(f"antenna_lef: {args.lef} has no input pins")
    open(args.out, "w").write("".join(out))
    print(f"antenna_lef: {added} of {inputs} input pins given ANTENNAGATEAREA {args.gate_area}")


if __name__ == "__main__":
    main()
