#!/usr/bin/env python3
"""Feed points of the top's grid: both ends of every met5 strap, from a DEF."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("supply_feeds: the DEF has no SPECIALNETS")

    # Straps that span the die from the west edge to the east edge
    feeds = {}
    for entry in re.split(r"^\s*-\s", special.group(1), flags=re.M):
        if not entry.strip():
            continue
        net = entry.split()[0]
        points = []
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{args.layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                entry):
            x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) / 2
            if y0 == y1 and min(x0, x1) <= die[0] and max(x0, x1) >= die[2]:
                points.append([args.layer, round((die[0] + half) / units, 3), round(y0 / units, 3)])
                points.append([args.layer, round((die[2] - half) / units, 3), round(y0 / units, 3)])
        if points:
            feeds[net] = points
    if not feeds:
        sys.exit(f"supply_feeds: no {args.layer} strap spans the die")
    Path(args.out).write_text(json.dumps(feeds, indent=1) + "\n")
    for net, points in feeds.items():
        print(f"{net}: {len(points) // 2} straps, {len(points)} feed points")


if __name__ == "__main__":
    main()
