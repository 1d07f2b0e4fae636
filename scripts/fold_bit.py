#!/usr/bin/env python3
"""A copy of a synthesized netlist in which one bit of the ID register's
revision field is folded: its readers take a constant, and the tie cell's
net drives nothing.

The bit is cut at its tie cell inside desp_revision, since synthesis may
carry the field through module ports before the read multiplexer reads it.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_edit  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text, net = netlist_edit.fold_tie_output(text, "desp_revision", "revision", args.bit, "1'b0")
    except ValueError as error:
        sys.exit(f"fold_bit: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fold_bit: revision bit {args.bit} folded to 0, its tie cell now drives {net} alone")


if __name__ == "__main__":
    main()
